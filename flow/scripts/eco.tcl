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
timing_summary eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_electrical.txt

# repair without new metal
# every cell of the kit comes in three threshold voltages on one layout, so a swap between them
# moves no pin and needs no new wire. a detailed route on this database did not converge: read
# back, the routed partition shows 347 faults to the router's own check that its GDS does not, and
# the router does not clear them in place. so setup is repaired by swaps toward SLVT and hold by
# swaps toward RVT, and a miss that needs a buffer or a resize is left to the earlier stages.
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
  return 1
}
# the cells on the data part of each failing path, launch flop first and capture flop left out
proc path_cells {side count} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack -slack_max 0] {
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

# setup
# each round takes the worst setup paths at SS and speeds up one data cell of each whose worst
# hold slack stays above 10 ps. the resizer's own Vt swap stops with a segmentation fault on
# extracted parasitics here, so the swaps are made directly.
set setup_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  set candidates [path_cells max 200]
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

# hold
# each round takes the worst hold paths at FF and slows one data cell of each, the launch flop or
# a gate, whose worst setup slack stays above 20 ps. clock tree cells and the capture flop are
# never changed.
set hold_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  set candidates [path_cells min 400]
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
puts "eco: $swaps cells swapped to another threshold voltage, $setup_swaps for setup and $hold_swaps for hold"

write_db $::env(STAGE_OUT)

# timing on the same parasitics, which no swap changes
timing_summary eco_after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_after_electrical.txt
