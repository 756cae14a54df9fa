set database build/sampler_partition/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline and utilization
# the outline is sized for 54% after the tree and repair, which add up to 6 points after placement
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts "utilization: [format %.1f $utilization]% of [format %.0f $core_area] um2 (cells [format %.0f $cell_area], macros [format %.0f $macro_area])"
if {$utilization < 48.0 || $utilization > 56.0} {
  fail "utilization [format %.1f $utilization]% is outside 48% to 56%"
}
set aspect [expr {double([$core dy]) / [$core dx]}]
puts "outline: [um [$die dx]] x [um [$die dy]] um, core aspect [format %.2f $aspect]"
if {abs($aspect - 2.0) > 0.05} {
  fail "core aspect [format %.2f $aspect] is not 1:2"
}

# pins
# every pin on the west edge, on M4, inside the die's height
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "pin [$bterm getName] is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] != [$die xMin]} {
        fail "pin [$bterm getName] at x [um [$box xMin]] is not on the west edge"
      }
      if {$layer ne "M4"} {
        fail "pin [$bterm getName] is on $layer, not M4"
      }
    }
  }
}

# pin order
# lookup at the north end, clock at mid-height, fill at the south end
proc pin_y {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return -1
  }
  return [[[lindex [$bterm getBPins] 0] getBBox] yCenter]
}
set clock_y [pin_y clk]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
if {abs($clock_y - $middle) > 2 * $dbu} {
  fail "clk at y [um $clock_y] is not at mid-height [um $middle]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set y [pin_y $name]
  if {[string match lk_* $name] || [string match ptw_* $name]} {
    if {$y <= $clock_y} {
      fail "$name at y [um $y] is south of clk"
    }
  } elseif {[string match fill_* $name] || [string match miss_* $name]} {
    if {$y >= $clock_y} {
      fail "$name at y [um $y] is north of clk"
    }
  }
}

# macros
# one column against the east edge, inside the core, pins facing the west edge
set expected {fakeram_32x46 1 fakeram_256x64 4 fakeram7_256x32 1}
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
dict for {name count} $expected {
  if {![dict exists $counts $name] || [dict get $counts $name] != $count} {
    fail "expected $count $name"
  }
}
set halo [expr {int(1.08 * $dbu)}]
set pin_halo [expr {int(4.32 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % 1 || [$box yMin] % 1} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ne "R0"} {
    fail "macro $name is [$inst getOrient]; its pins no longer face the west edge"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] != [$box xMin]} {
      fail "macro $name pin [[$iterm getMTerm] getName] does not face the west edge"
      break
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
set east_edge 0
foreach inst $macros {
  set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
}
if {[$core xMax] - $east_edge > 0.2 * $dbu} {
  fail "the macro column ends [um [expr {[$core xMax] - $east_edge}]] um short of the east edge"
}

# keep-outs
# no row within 1.08 um above or below a macro or 4.32 um of its sides, and a soft blockage in
# front of each macro's pins
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $pin_halo - 1 && [$box xMin] - $pin_halo + 1 < [$row_box xMax] && [$row_box yMin] < [$box yMax] + $halo - 1 && [$box yMin] - $halo + 1 < [$row_box yMax]} {
      fail "row [$row getName] lies within the halo of [$inst getName]"
      break
    }
  }
  set guarded 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage isSoft] && [$blockage_box xMax] <= [$box xMin] && [$blockage_box xMax] >= [$box xMin] - $pin_halo - $halo && [$blockage_box yMin] <= [$box yMin] && [$blockage_box yMax] >= [$box yMax]} {
      set guarded 1
    }
  }
  if {!$guarded} {
    fail "macro [$inst getName] has no soft blockage in front of its pins"
  }
}

# routing layers
# no signal pin, supply shape or supply pin above M5
set top_layer [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        fail "supply shape of [$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    fail "no $supply pin"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} {
        fail "$supply pin on [[$box getTechLayer] getName], not M5"
      }
    }
  }
}
if {[$block getMaxRoutingLayer] > $top_layer} {
  fail "the flow routes up to level [$block getMaxRoutingLayer], above M5"
}

# scan chains
# four chains from scan_in[k] through SDFH SI and QN to scan_out[k], holding every scan flop once
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# repair may have put buffers on a link, so a link is followed through buffers and inverters
proc scan_successor {net k} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$k\]"} {
          return end
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master_name]} {
          return $inst
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master_name]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_frontier [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return ""
}
set stitched 0
for {set k 0} {$k < 4} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set seen {}
  set ends 0
  while {$net ne "NULL"} {
    set next [scan_successor $net $k]
    if {$next eq "end"} {
      set ends 1
      break
    }
    if {$next eq "" || [dict exists $seen [$next getName]]} break
    dict set seen [$next getName] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  puts "scan: chain $k holds $length flops"
  if {!$ends} {
    fail "chain $k does not end at scan_out\[$k\]"
  }
  incr stitched $length
}
if {$stitched != $scan_flops} {
  fail "chains hold $stitched of $scan_flops scan flops"
}
if {$scan_flops == 0} {
  fail "no scan flops"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
