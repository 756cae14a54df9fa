source $::env(PROJECT_DIR)/flow/scripts/corners.tcl

# parasitics of the routed design
# extraction rewrites every wire in path order and drops the router's patches, which the detailed
# router then repairs on every net. each wire is copied into its net's global wire first and put
# back once the parasitics are written.
set routed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  [odb::dbWire_create $net 1] append [$net getWire]
  lappend routed_nets $net
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set parasitics $::env(BUILD_DIR)/eco_before.spef
write_spef $parasitics
foreach net $routed_nets {
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net] append [$net getGlobalWire]
  odb::dbWire_destroy [$net getGlobalWire]
}

# the kit has one set of extraction rules, so both corners read the same parasitics
read_spef -corner slow $parasitics
read_spef -corner fast $parasitics
# the port budgets' register is picked again on these parasitics, as sign-off picks it
read_constraints
timing_summary eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_electrical.txt

# repair without new metal
# every cell of the kit comes in three threshold voltages on one layout, so a swap between them
# moves no pin and needs no new wire. a detailed route on this database did not converge: read
# back, the routed partition shows 347 faults to the router's own check that its GDS does not, and
# the router does not clear them in place. so setup is repaired by swaps toward SLVT and hold by
# swaps toward RVT, and a miss that needs a buffer or a resize is left to the earlier stages.
# after a swap the timer's slacks at pins and its worst and total slack can go stale while the
# paths that it reports stay right: on the partition's tree-stage database with estimated
# parasitics, 35 swaps left a worst slack of -984 ps and a total of -220,778 ps against +26.1 ps
# and 0 from report_checks, and both agreed again once the delays were invalidated. every swap
# therefore invalidates the delays, and the next query times the design afresh. on extracted
# parasitics a swap and its reversal give back the same slacks (seen on the routed partition).
proc flavour_swap {inst direction} {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base flavour]} {
    return 0
  }
  set order {SL L R}
  set index [expr {[lsearch $order $flavour] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return 0
  }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
  if {$other eq "NULL"} {
    return 0
  }
  $inst swapMaster $other
  sta::delays_invalid
  return 1
}
# the cells on the data part of each failing path, launch flop first and capture flop left out
proc path_cells {side count {slack_max 0}} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack -slack_max $slack_max] {
    set names {}
    foreach point [lrange [get_property $end points] 0 end-1] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell] || [get_property $pin direction] ne "output"} continue
      lappend names [get_full_name $cell]
    }
    lappend found $names
  }
  return $found
}
proc worst_pin_slack {cell property} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# margins
# the stage times the design as sign-off does (the same extraction, and the port budgets' register
# picked on it as sign-off picks it), so its margins cover what sign-off sees that this stage does
# not, and the spread between repeated runs. they are derived in the specification (timing
# closure, ECO margins): setup 8 ps, hold 3 ps, and slew 15 ps below the kit's 320 ps.
set setup_margin 8.0
set hold_margin 3.0
set slew_limit 320.0
set slew_margin 15.0

# setup
# each round takes the setup paths at SS with less than the margin and speeds up one data cell of
# each whose worst hold slack stays above 10 ps. the resizer's own Vt swap stops with a
# segmentation fault on extracted parasitics here, so the swaps are made directly.
set setup_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  set candidates [path_cells max 200 $setup_margin]
  if {![llength $candidates]} break
  set changed 0
  set done {}
  foreach names $candidates {
    foreach name [lreverse $names] {
      if {$name in $done} break
      set cell [get_cells $name]
      set inst [sta::sta_to_db_inst $cell]
      if {[string match clkbuf* [$inst getName]] || [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} continue
      if {[worst_pin_slack $cell slack_min] < 10.0} continue
      if {[flavour_swap $inst faster]} {
        lappend done $name
        incr changed
        break
      }
    }
  }
  puts "eco: setup round $round, [llength $candidates] paths, $changed cells sped up"
  incr setup_swaps $changed
  if {!$changed} break
}

# useful skew at the capture registers
# a setup path that still lacks the margin after the data swaps ends on a register whose clock
# arrives early: in run 028 the top's three worst endpoints (from the l2_req_ready input to
# u_l2_miss_arbiter/count[6] and its neighbours) sat on a leaf clocked 40 ps before the spine's
# mean, with every data cell already SLVT. the clock buffer that drives the register is swapped one
# threshold voltage slower, and then the buffer that drives it, each kept only if the worst setup
# slack does not fall, the sum by which the endpoints under the margin miss it falls, and the hold
# slack of every register below the buffer stays at the hold margin or above (or where it was, if
# lower) at SS and FF. a branch that clocks a
# partition is never changed. the swap moves no pin and needs no new wire.
proc clock_pin_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return ""
}
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {A CLK}} {
        return $net
      }
    }
  }
  return "NULL"
}
# the registers and memories below a clock cell, through buffers, inverters and clock gates. a
# partition among them, whose registers this stage does not see, raises an error.
proc clock_sinks {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set sink [$load getInst]
      set master [$sink getMaster]
      if {[$master getName] eq "sampler_partition"} {
        error "[$inst getName] clocks the partition [$sink getName]"
      }
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
        lappend sinks {*}[clock_sinks $sink]
        if {[string match ICG* [$master getName]]} {
          lappend sinks $sink
        }
      } else {
        lappend sinks $sink
      }
    }
  }
  return $sinks
}
# a sink that the timer does not find counts as a hold miss, so that its branch stays as it is
proc sinks_hold {sinks} {
  set worst 1e9
  foreach inst $sinks {
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
      puts "eco: [$inst getName] not found by the timer"
      return -1e9
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}
# worst setup slack, and the sum by which the endpoints under the margin fall short of it
proc slack_text {slack} {
  return [expr {$slack >= 1e8 ? "none under the margin" : [format "%.1f ps" $slack]}]
}
proc setup_standing {margin} {
  set worst 1e9
  set shortfall 0.0
  foreach end [find_timing_paths -path_delay max -group_path_count 2000 -sort_by_slack -slack_max $margin] {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    set shortfall [expr {$shortfall + $margin - $slack}]
  }
  return [list $worst $shortfall]
}
set skew_swaps {}
set tried {}
for {set round 1} {$round <= 10} {incr round} {
  # the timer frees its path ends on the next query, so only the end pins are kept
  set end_pins {}
  foreach end [find_timing_paths -path_delay max -group_path_count 50 -sort_by_slack -slack_max $setup_margin] {
    lappend end_pins [get_property $end endpoint]
  }
  if {![llength $end_pins]} break
  set changed 0
  foreach pin $end_pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} continue
    set inst [sta::sta_to_db_inst $cell]
    set clock_iterm [clock_pin_iterm $inst]
    if {$clock_iterm eq ""} {
      puts "eco: [get_full_name $pin] has no clock pin, left"
      continue
    }
    # up to three clock cells above the register, nearest first
    set driver [net_driver [$clock_iterm getNet]]
    for {set level 0} {$level < 3 && $driver ne ""} {incr level} {
      set name [$driver getName]
      if {$name ni $tried && ![regexp {_ASAP7_75t_(L|SL)$} [[$driver getMaster] getName]]} {
        puts "eco: clock cell $name is [[$driver getMaster] getName], left"
        lappend tried $name
      }
      if {$name ni $tried} {
        lappend tried $name
        if {[catch {clock_sinks $driver} sinks]} {
          puts "eco: $sinks, left"
          break
        }
        if {![llength $sinks]} {
          puts "eco: clock cell $name clocks no register, left"
          break
        }
        lassign [setup_standing $setup_margin] wns_before short_before
        set hold_before [sinks_hold $sinks]
        set master_before [$driver getMaster]
        if {![flavour_swap $driver slower]} break
        lassign [setup_standing $setup_margin] wns_after short_after
        set hold_after [sinks_hold $sinks]
        if {$wns_after >= $wns_before - 0.05 && $short_after < $short_before - 0.1 && $hold_after >= min($hold_margin, $hold_before)} {
          puts [format "eco: clock cell %s slowed to %s: worst setup %s -> %s, shortfall to the margin %.1f -> %.1f ps, hold below it %.1f -> %.1f ps (%d registers)" \
            $name [[$driver getMaster] getName] [slack_text $wns_before] [slack_text $wns_after] $short_before $short_after $hold_before $hold_after [llength $sinks]]
          lappend skew_swaps $name
          incr changed
          break
        }
        puts [format "eco: clock cell %s kept: slower it gives worst setup %s -> %s, shortfall %.1f -> %.1f ps, hold below it %.1f -> %.1f ps" \
          $name [slack_text $wns_before] [slack_text $wns_after] $short_before $short_after $hold_before $hold_after]
        $driver swapMaster $master_before
        sta::delays_invalid
      }
      set driver [net_driver [input_net $driver]]
    }
  }
  puts "eco: useful-skew round $round, [llength $end_pins] paths, $changed clock cells slowed"
  if {!$changed} break
}

# hold
# each round takes the hold paths with less than the margin and slows one data cell of each, the
# launch flop or a gate, whose worst setup slack stays above 20 ps. clock tree cells and the
# capture flop are never changed.
set hold_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  set candidates [path_cells min 400 $hold_margin]
  if {![llength $candidates]} break
  set changed 0
  set done {}
  foreach names $candidates {
    foreach name $names {
      if {$name in $done} break
      set cell [get_cells $name]
      set inst [sta::sta_to_db_inst $cell]
      if {[string match clkbuf* [$inst getName]]} continue
      if {[worst_pin_slack $cell slack_max] < 20.0} continue
      if {[flavour_swap $inst slower]} {
        lappend done $name
        incr changed
        break
      }
    }
  }
  puts "eco: hold round $round, [llength $candidates] paths, $changed cells slowed"
  incr hold_swaps $changed
  if {!$changed} break
}

# slew
# every pin whose slew at SS lies within the margin of the limit, or over it, has the cell that
# drives its net swapped one threshold voltage faster, and then once more, while the pin stays
# over the target. a swap is kept where the pin's slew falls and the worst hold slack at the
# driver's outputs stays at the hold margin or above (or where it was, if lower). a net driven by a
# port, a memory, a partition or a clock cell is left, and reported.
proc slew_pins {target} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $target} {
      lappend found [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}
proc pin_driver_inst {name} {
  set pin [get_pins $name]
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
}
set slew_target [expr {$slew_limit - $slew_margin}]
set slew_swaps 0
set over [slew_pins $slew_target]
set slew_worst_before [expr {[llength $over] ? [lindex $over 0 1] : 0.0}]
foreach entry $over {
  lassign $entry name slew
  set inst [pin_driver_inst $name]
  if {$inst eq "" || [string match clkbuf* [$inst getName]] || ![regexp {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName]]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  for {set step 0} {$step < 2 && [get_property [get_pins $name] slew_max] > $slew_target} {incr step} {
    set slew_before [get_property [get_pins $name] slew_max]
    set hold_before [worst_pin_slack $cell slack_min]
    set master_before [$inst getMaster]
    if {![flavour_swap $inst faster]} break
    set slew_after [get_property [get_pins $name] slew_max]
    set hold_after [worst_pin_slack $cell slack_min]
    if {$slew_after < $slew_before && $hold_after >= min($hold_margin, $hold_before)} {
      puts [format "eco: slew at %s %.1f -> %.1f ps, %s to %s, hold at its outputs %.1f -> %.1f ps" \
        $name $slew_before $slew_after [$inst getName] [[$inst getMaster] getName] $hold_before $hold_after]
      incr slew_swaps
    } else {
      $inst swapMaster $master_before
      sta::delays_invalid
      break
    }
  }
}
set over [slew_pins $slew_target]
set slew_worst_after [expr {[llength $over] ? [lindex $over 0 1] : 0.0}]
puts [format "eco: slew, worst over the %.0f ps target %.1f -> %.1f ps, %d drivers swapped, %d pins left over it%s" \
  $slew_target $slew_worst_before $slew_worst_after $slew_swaps [llength $over] \
  [expr {[llength $over] ? ": [join [lmap entry [lrange $over 0 9] {format {%s %.1f ps} {*}$entry}] {, }]" : ""}]]

# clock slew
# sign-off holds clock slew to 60 ps at TT, which this stage does not load. on the routed
# partition of run 037 the worst clock pin read 65.3 ps at SS and 60.9 ps at TT, so a flop's clock
# pin over 55 ps at SS has the clock buffer that drives its net swapped one threshold voltage
# faster. sign-off counts the flops' clock pins alone (5,668 in the partition). the swap is kept where the pin's slew falls, the worst setup slack stays at the
# setup margin or above (or where it was, if lower), and the hold slack of the buffer's sinks stays
# at the hold margin or above (or where it was). a buffer above a partition is left.
set clock_slew_target 55.0
proc clock_slew_pins {target} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $target} {
      lappend found [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}
set clock_slew_swaps 0
set over [clock_slew_pins $clock_slew_target]
set clock_slew_before [expr {[llength $over] ? [lindex $over 0 1] : 0.0}]
set tried_drivers {}
foreach entry $over {
  lassign $entry name slew
  set inst [pin_driver_inst $name]
  if {$inst eq "" || [$inst getName] in $tried_drivers || ![regexp {^BUF.*_ASAP7_75t_(L|R)$} [[$inst getMaster] getName]]} {
    continue
  }
  lappend tried_drivers [$inst getName]
  if {[catch {clock_sinks $inst} sinks]} {
    continue
  }
  set slew_before [get_property [get_pins $name] slew_max]
  set setup_before [sta::worst_slack_cmd max]
  set hold_before [sinks_hold $sinks]
  set master_before [$inst getMaster]
  if {![flavour_swap $inst faster]} continue
  set slew_after [get_property [get_pins $name] slew_max]
  set setup_after [sta::worst_slack_cmd max]
  set hold_after [sinks_hold $sinks]
  if {$slew_after < $slew_before && $setup_after >= min($setup_margin, $setup_before) && $hold_after >= min($hold_margin, $hold_before)} {
    puts [format "eco: clock slew at %s %.1f -> %.1f ps, %s to %s, setup %.1f -> %.1f ps, hold below it %.1f -> %.1f ps" \
      $name $slew_before $slew_after [$inst getName] [[$inst getMaster] getName] $setup_before $setup_after $hold_before $hold_after]
    incr clock_slew_swaps
  } else {
    $inst swapMaster $master_before
    sta::delays_invalid
  }
}
set over [clock_slew_pins $clock_slew_target]
set clock_slew_after [expr {[llength $over] ? [lindex $over 0 1] : 0.0}]
puts [format "eco: clock slew, worst over the %.0f ps target %.1f -> %.1f ps, %d buffers swapped, %d pins left over it%s" \
  $clock_slew_target $clock_slew_before $clock_slew_after $clock_slew_swaps [llength $over] \
  [expr {[llength $over] ? ": [join [lmap entry [lrange $over 0 9] {format {%s %.1f ps} {*}$entry}] {, }]" : ""}]]

# every change must be a swap on the same layout
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "the repair added [$inst getName], which would need a route"
  }
  set before [dict get $cells_before $name]
  set now [[$inst getMaster] getName]
  if {$before ne $now} {
    regsub {_ASAP7_75t_(L|R|SL)$} $before {} base_before
    regsub {_ASAP7_75t_(L|R|SL)$} $now {} base_now
    if {$base_before ne $base_now} {
      error "the repair resized $name from $before to $now, which would need a route"
    }
    incr swaps
  }
}
if {[dict size $cells_before] != [llength [$block getInsts]]} {
  error "the repair removed cells"
}
puts "eco: $swaps cells swapped to another threshold voltage, $setup_swaps for setup, [llength $skew_swaps] clock cells for useful skew, $hold_swaps for hold, $slew_swaps for slew and $clock_slew_swaps for clock slew"

write_db $::env(STAGE_OUT)

# timing on the same parasitics, which no swap changes
timing_summary eco_after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_after_electrical.txt
