package require json

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set partition_db [setting TARGETS_PARTITION_DB build/sampler_partition/6_final.odb]
set top_db [setting TARGETS_TOP_DB build/bohorok_tex/6_final.odb]
set partition_report [setting TARGETS_PARTITION_REPORT build/signoff/sampler_partition/report.json]
set top_report [setting TARGETS_TOP_REPORT build/signoff/bohorok_tex/report.json]
set pin_order [setting TARGETS_PIN_ORDER doc/pin_order.rst]
set partition_placed_db [setting TARGETS_PARTITION_PLACED_DB build/sampler_partition/3_place.odb]
set top_placed_db [setting TARGETS_TOP_PLACED_DB build/bohorok_tex/3_place.odb]
set copies {u_part_sw u_part_nw u_part_se u_part_ne}

set failures {}
proc miss {text} {
  lappend ::failures $text
  puts "miss: $text"
}
proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

foreach file [list $partition_db $top_db $pin_order $partition_placed_db $top_placed_db] {
  if {![file readable $file]} {
    puts "check_targets: FAIL, missing $file"
    exit 1
  }
}
puts "check_targets: partition $partition_db, top $top_db"

# databases
# each level is read into a database of its own, since one session holds one design
proc open_block {file name} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set block [[$database getChip] getBlock]
  if {[$block getName] ne $name} {
    puts "check_targets: FAIL, $file holds [$block getName], not $name"
    exit 1
  }
  if {[[$database getTech] getDbUnitsPerMicron] != 1000} {
    puts "check_targets: FAIL, $file is not in nanometre units"
    exit 1
  }
  return $block
}
set partition [open_block $partition_db sampler_partition]
set top [open_block $top_db bohorok_tex]

# cell census
# standard cells leave out fill and decap (LEF class CORE SPACER), taps and end caps. hold buffers
# are the instances that repair_timing names holdN.
proc census {block} {
  set totals [dict create cells 0 cell_area 0.0 slvt 0 hold 0 hold_area 0.0 tap_area 0.0 macro_area 0.0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set type [$master getType]
    if {[$master isBlock]} {
      dict set totals macro_area [expr {[dict get $totals macro_area] + $area}]
    } elseif {[$master isFiller]} {
      continue
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      dict set totals tap_area [expr {[dict get $totals tap_area] + $area}]
    } elseif {$type eq "CORE" || [string match CORE_TIE* $type]} {
      dict incr totals cells
      dict set totals cell_area [expr {[dict get $totals cell_area] + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        dict incr totals slvt
      }
      if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        dict incr totals hold
        dict set totals hold_area [expr {[dict get $totals hold_area] + $area}]
      }
    } else {
      dict incr totals other
    }
  }
  return $totals
}
set levels [dict create sampler_partition [census $partition] bohorok_tex [census $top]]

# partition outline and utilization
# the outline is fixed at the floorplan from an estimate of the cells after the tree and repair,
# and the final count moves by a few percent either way, so 52% to 56% is accepted. below that the
# partition is larger than it needs to be and makes the top taller, and above it the routing on
# M1 to M5 loses its margin.
set core [$partition getCoreArea]
set die [$partition getDieArea]
set totals [dict get $levels sampler_partition]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set used [expr {[dict get $totals cell_area] + [dict get $totals tap_area] + [dict get $totals macro_area]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "partition: utilization %.1f%% (target 54%%, 52%% to 56%% accepted), cells %.0f, taps %.0f, macros %.0f of %.0f um2 core" \
  $utilization [dict get $totals cell_area] [dict get $totals tap_area] [dict get $totals macro_area] $core_area]
if {$utilization < 52.0 || $utilization > 56.0} {
  miss "partition utilization [format %.1f $utilization]%"
}
set aspect [expr {double([$die dy]) / [$die dx]}]
puts "partition: outline [um [$die dx]] x [um [$die dy]] um, aspect 1:[format %.3f $aspect] (core 1:[format %.3f [expr {double([$core dy]) / [$core dx]}]])"
if {abs($aspect - 2.0) > 0.04} {
  miss "partition aspect 1:[format %.3f $aspect], not 1:2 within 2%"
}

# partition pins
# in its own frame the spine side is the west edge, which must be a long edge
if {[$die dy] <= [$die dx]} {
  miss "the partition's west edge is not a long edge"
}
set off_edge {}
set partition_pins 0
foreach bterm [$partition getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr partition_pins
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {![llength $boxes]} {
    lappend off_edge [$bterm getName]
  }
  foreach box $boxes {
    if {[$box xMin] != [$die xMin]} {
      lappend off_edge [$bterm getName]
      break
    }
  }
}
puts "partition: [expr {$partition_pins - [llength $off_edge]}] of $partition_pins signal pins on the west edge"
if {[llength $off_edge]} {
  miss "[llength $off_edge] partition pins off the west edge, first [lindex $off_edge 0]"
}

# copies at the top
# each copy's pins must face the spine, so the mirrored west pair has them on its east side
set top_die [$top getDieArea]
set middle [expr {([$top_die xMin] + [$top_die xMax]) / 2}]
set boxes [dict create]
foreach copy $copies {
  set inst [$top findInst $copy]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sampler_partition"} {
    miss "no partition instance $copy at the top"
    continue
  }
  set box [$inst getBBox]
  dict set boxes $copy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {abs([$box xMax] - $middle) < abs([$box xMin] - $middle)} {
    set edge [$box xMax]
    set side east
  } else {
    set edge [$box xMin]
    set side west
  }
  set facing 0
  set away {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] == $edge || [$pin_box xMax] == $edge} {
      incr facing
    } else {
      lappend away [[$iterm getMTerm] getName]
    }
  }
  puts "top: $copy [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), $facing pins on its $side edge, facing the spine"
  if {[llength $away]} {
    miss "$copy has [llength $away] pins away from the spine, first [lindex $away 0]"
  }
}

# channels
# copies stacked in one column are parted by a channel, and copies side by side by the spine
set names [dict keys $boxes]
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} continue
    lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
    lassign [dict get $boxes $second] bx0 by0 bx1 by1
    set x_gap [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
    set y_gap [expr {max($ay0, $by0) - min($ay1, $by1)}]
    if {$x_gap < 0 && $y_gap < 0} {
      miss "$first overlaps $second"
    } elseif {$x_gap < 0} {
      puts "top: channel between $first and $second [um $y_gap] um (at most 12)"
      if {$y_gap > 12000} {
        miss "channel between $first and $second [um $y_gap] um"
      }
    } elseif {$y_gap < 0} {
      puts "top: spine between $first and $second [um $x_gap] um"
    }
  }
}

# top pins
# every signal pin on the south edge, in the order of the pin order document
set placed {}
set off_edge {}
foreach bterm [$top getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1 || [[lindex $boxes 0] yMin] != [$top_die yMin]} {
    lappend off_edge [$bterm getName]
    continue
  }
  set box [lindex $boxes 0]
  lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] [[$box getTechLayer] getName]]
}
puts "top: [llength $placed] signal pins on the south edge, [llength $off_edge] elsewhere"
if {[llength $off_edge]} {
  miss "[llength $off_edge] top pins off the south edge or in several shapes, first [lindex $off_edge 0]"
}
set placed [lsort -integer -index 0 $placed]

set written {}
set channel [open $pin_order]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\d+)\s+(\S+)\s+(M\d+)\s+([0-9.]+)\s*$} $line -> index name layer x]} {
    if {$index != [llength $written] + 1} {
      miss "$pin_order is not numbered in order at $name"
    }
    lappend written [list $name $layer $x]
  } elseif {[regexp {^\d} $line]} {
    miss "$pin_order has a row that is not understood: $line"
  }
}
close $channel
if {![llength $written]} {
  miss "$pin_order lists no pins"
}
set moved 0
set relayered 0
set first_difference ""
for {set i 0} {$i < max([llength $written], [llength $placed])} {incr i} {
  lassign [lindex $written $i] name layer x
  lassign [lindex $placed $i] placed_x placed_name placed_layer
  if {$name ne $placed_name} {
    if {$first_difference eq ""} {
      set first_difference "place [expr {$i + 1}] holds [expr {$placed_name eq {} ? {nothing} : $placed_name}], written [expr {$name eq {} ? {nothing} : $name}]"
    }
    continue
  }
  if {abs($placed_x / 1000.0 - $x) > 0.0005} {
    incr moved
  }
  if {$layer ne $placed_layer} {
    incr relayered
  }
}
puts "top: [llength $written] pins written in $pin_order, [llength $placed] in the layout, $moved moved and $relayered on another layer since"
if {$first_difference ne ""} {
  miss "the top's pins are not in the written order: $first_difference"
}

# SLVT share and hold buffers at each level
# the flat figures count the partition four times
foreach level {sampler_partition bohorok_tex} {
  set totals [dict get $levels $level]
  set cells [dict get $totals cells]
  if {!$cells} {
    miss "$level has no standard cells"
    continue
  }
  set slvt_share [expr {100.0 * [dict get $totals slvt] / $cells}]
  set hold_share [expr {100.0 * [dict get $totals hold_area] / [dict get $totals cell_area]}]
  puts [format "%s: %d standard cells, SLVT %d (%.1f%%, at most 32%%), hold buffers %d (%.2f%% of %.0f um2 cell area, under 10%%)" \
    $level $cells [dict get $totals slvt] $slvt_share [dict get $totals hold] $hold_share [dict get $totals cell_area]]
  if {[dict get $totals other]} {
    puts "$level: [dict get $totals other] instances of another class are left out"
  }
  if {$slvt_share > 32.0} {
    miss "$level SLVT share [format %.1f $slvt_share]%"
  }
  if {$hold_share >= 10.0} {
    miss "$level hold buffers [format %.2f $hold_share]% of cell area"
  }
}
set part [dict get $levels sampler_partition]
set spine [dict get $levels bohorok_tex]

# size as placed, before the tree and repair
set placed_part [dict get [census [open_block $partition_placed_db sampler_partition]] cells]
set placed_top [dict get [census [open_block $top_placed_db bohorok_tex]] cells]
puts [format "size: placed %d standard cells a partition and %d at the top, %d in all; routed %d a partition and %d at the top, %d in all" \
  $placed_part $placed_top [expr {4 * $placed_part + $placed_top}] \
  [dict get $part cells] [dict get $spine cells] [expr {4 * [dict get $part cells] + [dict get $spine cells]}]]
set flat_hold [expr {100.0 * (4 * [dict get $part hold_area] + [dict get $spine hold_area]) / (4 * [dict get $part cell_area] + [dict get $spine cell_area])}]
set flat_slvt [expr {100.0 * (4 * [dict get $part slvt] + [dict get $spine slvt]) / (4 * [dict get $part cells] + [dict get $spine cells])}]
puts [format "flat: SLVT %.1f%%, hold buffers %.2f%% of cell area" $flat_slvt $flat_hold]
if {$flat_hold >= 10.0} {
  miss "flat hold buffers [format %.2f $flat_hold]% of cell area"
}

# static IR drop
# the partition's drop and the top's drop to the partition's pins add, so each supply's two
# figures are summed against 3%. a report that gives only the worst supply stands for every one.
proc ir_figures {file} {
  if {![file readable $file]} {
    miss "no sign-off report $file"
    return {}
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} report]} {
    miss "$file is not JSON"
    return {}
  }
  set figures {}
  if {[dict exists $report figures]} {
    set figures [dict get $report figures]
  }
  if {[dict exists $report checks ir figures]} {
    set figures [dict merge $figures [dict get $report checks ir figures]]
  }
  set drops {}
  dict for {key value} $figures {
    # a check's own figures carry the number under value
    if {[llength $value] > 1 && [dict exists $value value]} {
      set value [dict get $value value]
    }
    if {$key eq "ir_drop_pct"} {
      dict set drops * $value
    } elseif {[regexp {^ir_drop_(.+)_pct$} $key -> supply]} {
      dict set drops $supply $value
    }
  }
  if {![dict size $drops]} {
    miss "$file has no ir_drop_pct"
  }
  return $drops
}
set partition_drops [ir_figures $partition_report]
set top_drops [ir_figures $top_report]
if {[dict size $partition_drops] && [dict size $top_drops]} {
  set supplies [lsort -unique [concat [dict keys $partition_drops] [dict keys $top_drops]]]
  if {[llength $supplies] > 1} {
    set supplies [lsearch -all -inline -not -exact $supplies *]
  }
  foreach supply $supplies {
    set drops {}
    foreach level {partition top} level_drops [list $partition_drops $top_drops] {
      if {[dict exists $level_drops $supply]} {
        lappend drops [dict get $level_drops $supply]
      } elseif {[dict exists $level_drops *]} {
        lappend drops [dict get $level_drops *]
      }
    }
    if {[llength $drops] != 2} {
      miss "no IR drop on $supply at one of the levels"
      continue
    }
    lassign $drops partition_drop top_drop
    set sum [expr {$partition_drop + $top_drop}]
    puts [format "ir: %s partition %.2f%% + top %.2f%% = %.2f%% (at most 3%%)" [string map {* {worst supply}} $supply] $partition_drop $top_drop $sum]
    if {$sum > 3.0} {
      miss "static IR drop on $supply [format %.2f $sum]%"
    }
  }
}

if {[llength $failures]} {
  puts "check_targets: FAIL, [llength $failures] [expr {[llength $failures] == 1 ? "miss" : "misses"}]"
  exit 1
}
puts "check_targets: PASS"
