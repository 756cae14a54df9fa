# both corners, with ideal clocks until the tree is built
set before_tree 1
source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
read_sdc $sdc

# scan_en free, as at placement
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# memory clock gates off the tree
# the tree builder would give the memories a macro tree of their own, clocked well before the
# flops. each memory's clock gate is taken off, and hung on the register tree once it is built.
set memory_clocks {}
set memory_gates {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName] has no clock gate on its clock pin"
    }
    lappend memory_clocks $iterm
    lappend memory_gates [[$driver getInst] findITerm CLK]
    [lindex $memory_gates end] disconnect
  }
}
puts "cts: [llength $memory_gates] memory clock gates taken off the tree"

# clock tree
# RVT and SLVT are barred while it is built, so that its buffers and dummy loads are LVT as well.
# leaf clusters are kept within 30 um, since a leaf of 15 fill-queue flops spread over 34 by
# 33 um at the default 50 um gave 80 ps of clock slew at TT against sign-off's 60 ps.
# the clock gates are the tree builder's macro sinks, in clusters of four by default. the H-tree
# above them takes one more level past 15 clusters, which with 61 gates put 40 ps on the whole
# partition; clusters of five keep them at 13.
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 30 -macro_clustering_size 5 -repair_clock_nets

# leaf buffers to their sinks
# behind a clock gate the tree builder leaves a leaf buffer at its H-tree branch point: in run 022
# the leaf of bank 1's fill-queue entry 1 stood 56 um from its 15 flops, which lie within 11 by
# 11 um, and its wire gave 128 ps of clock slew at TT against sign-off's 60 ps. a leaf buffer
# that drives only flops and stands more than 10 um from their centroid is moved to it; the long
# wire is then on its input, which carries one load. the balance below then evens the delays.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# a dummy load of the tree builder on the leaf's net moves with it: left at the branch point, it
# kept the leaf of bank 1's fill-queue entry 3 there, 15 to 23 um from its ten flops, with 60.9 ps
# of clock slew at TT after routing (run 037).
set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set sx 0.0
  set sy 0.0
  set count 0
  set dummies {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
      continue
    }
    if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set count 0
      break
    }
    lassign [$iterm getAvgXY] -> x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr count
  }
  if {!$count} continue
  set cx [expr {round($sx / $count)}]
  set cy [expr {round($sy / $count)}]
  lassign [$inst getLocation] bx by
  set master [$inst getMaster]
  set bx [expr {$bx + [$master getWidth] / 2}]
  set by [expr {$by + [$master getHeight] / 2}]
  if {abs($cx - $bx) + abs($cy - $by) <= 10 * $dbu} continue
  set nx [expr {min(max($cx - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set ny [expr {min(max($cy - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  puts "cts: leaf [$inst getName] moved [format %.1f [expr {double(abs($cx - $bx) + abs($cy - $by)) / $dbu}]] um to its $count flops[expr {[llength $dummies] ? " with [llength $dummies] dummy loads" : ""}]"
  $inst setLocation $nx $ny
  $inst setPlacementStatus PLACED
  foreach dummy $dummies {
    $dummy setLocation $nx $ny
    $dummy setPlacementStatus PLACED
  }
  incr moved_leaves
}
puts "cts: $moved_leaves leaf buffers moved to their flops"

# memories
# each memory's clock gate stands in the row nearest its clock pin, with a leaf buffer of its
# own beside it, fed from the net that feeds the nearest register leaf. a pin that faces the
# channel without rows is reached from the row at the channel's mouth, since a wire round the
# inner bank clocked it 140 ps late.
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}
set leaves [clock_leaves]
if {![llength $leaves]} {
  error "the tree has no leaf buffer that drives flops"
}
proc ungated_feed {leaf} {
  set feed [[$leaf findITerm A] getNet]
  set net $feed
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk" ? $feed : ""}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
# the RTL's ICGx1 took 70 to 150 ps to drive a memory's 25 fF clock pin at SS
set memory_gate_master ICGx4_ASAP7_75t_L
set memory_buffers 0
foreach iterm $memory_clocks gate_clock $memory_gates {
  lassign [$iterm getAvgXY] -> x y
  set best_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] - 10 * $dbu || $x > [$box xMax] + 10 * $dbu} continue
    set distance [expr {max([$box yMin] - $y, $y - [$box yMax], 0) + max([$box xMin] - $x, $x - [$box xMax], 0)}]
    if {$best_row eq "" || $distance < $best_distance} {
      set best_row $row
      set best_distance $distance
    }
  }
  set box [$best_row getBBox]
  set spot_x [expr {min(max($x, [$box xMin]), [$box xMax] - 2 * $dbu)}]
  set spot_y [$box yMin]
  set best ""
  foreach leaf $leaves {
    if {[ungated_feed $leaf] eq ""} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $spot_x) + abs($leaf_y - $spot_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set gate [$gate_clock getInst]
  $gate swapMaster [[ord::get_db] findMaster $memory_gate_master]
  $gate setLocation $spot_x $spot_y
  $gate setPlacementStatus PLACED
  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set buffer_x [expr {$spot_x + [[$gate getMaster] getWidth] <= [$box xMax] - [$buffer_master getWidth] ? $spot_x + [[$gate getMaster] getWidth] : $spot_x - [$buffer_master getWidth]}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$memory_buffers]
  $buffer setLocation $buffer_x $spot_y
  $buffer setPlacementStatus PLACED
  set memory_net [odb::dbNet_create $block clknet_memory_$memory_buffers]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect [ungated_feed $best]
  [$buffer findITerm Y] connect $memory_net
  $gate_clock connect $memory_net
  puts "cts: [[$iterm getInst] getName] clock gate [$gate getName] on [$buffer getName] at [format %.1f [expr {double($spot_x) / $dbu}]] [format %.1f [expr {double($spot_y) / $dbu}]], fed beside [$best getName]"
  incr memory_buffers
}
detailed_placement

# balance
# the tree builder balances each clock gate's subtree on its own, so its sinks sat from 228 to
# 293 ps and a memory at 305 ps. the tree is walked from the root, and the first node (buffer or
# clock gate) whose sinks are on average more than the tolerance before the mean of all sinks
# gets a delay buffer at its input. a clock gate or a memory's own buffer that is late is fed
# once from the net above its driver: raising buffers loaded the nets above them with long
# wires, and the tree swung further each round. the mean is taken once, before any move. a
# raise moves its sinks by a whole buffer stage, so the last rounds only add delay buffers, and
# the moves of the last round are not measured again: in run 046 the sixth and last round moved
# four nodes, and the depth filter's stage flops ended 41 ps before the mean.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
proc clock_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}
# sinks and child nodes on a node's output net
# a dummy load of the tree builder can be a buffer whose output is unconnected
proc clock_children {net} {
  set sinks {}
  set nodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match fakeram* $master]} {
      lappend sinks $inst
    } elseif {[regexp {^(BUF|ICG)} $master] && [[clock_output $inst] getNet] ne "NULL"} {
      lappend nodes $inst
    }
  }
  return [list $sinks $nodes]
}
proc cone_arrivals {inst} {
  global arrival cone
  if {[dict exists $cone [$inst getName]]} {
    return [dict get $cone [$inst getName]]
  }
  lassign [clock_children [[clock_output $inst] getNet]] sinks nodes
  set values {}
  foreach sink $sinks {
    if {[dict exists $arrival [$sink getName]]} {
      lappend values [dict get $arrival [$sink getName]]
    }
  }
  foreach node $nodes {
    lappend values {*}[cone_arrivals $node]
  }
  dict set cone [$inst getName] $values
  return $values
}
proc balance_node {inst} {
  global target balance_tolerance raised moves round raise_rounds
  set values [cone_arrivals $inst]
  if {![llength $values]} {
    return
  }
  set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $target}]
  set input [clock_input $inst]
  set feed [$input getNet]
  set driver [$feed getFirstOutput]
  set movable [expr {$driver ne "NULL" && ![string match ICG* [[[$driver getInst] getMaster] getName]]}]
  if {$movable && $offset < -$balance_tolerance} {
    lappend moves delay $inst
    return
  }
  if {$movable && $round <= $raise_rounds && $offset > $balance_tolerance && ([string match clkbuf_memory_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]) && ![dict exists $raised [$inst getName]]} {
    set above [[[$driver getInst] findITerm A] getNet]
    if {$above ne "NULL" && [$above getFirstOutput] ne "NULL"} {
      lappend moves raise $inst
      return
    }
  }
  lassign [clock_children [[clock_output $inst] getNet]] sinks nodes
  foreach node $nodes {
    balance_node $node
  }
}
set root [[[$block findBTerm clk] getNet] getITerms]
set balance_tolerance 8.0
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_buffers 0
set raised [dict create]
set raise_rounds 5
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set arrival [dict create]
  set all {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set pin CLK
    } elseif {[string match fakeram* $master]} {
      set pin clk
    } else {
      continue
    }
    set value [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
    dict set arrival [$inst getName] $value
    lappend all $value
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  if {$round == 1} {
    set target $mean
  }
  set sorted [lsort -real $all]
  puts "cts: balance round $round, sinks [format %.1f [lindex $sorted 0]] to [format %.1f [lindex $sorted end]] ps, mean [format %.1f $mean] ps"
  set cone [dict create]
  set moves {}
  foreach iterm $root {
    if {[$iterm isOutputSignal]} continue
    balance_node [$iterm getInst]
  }
  foreach {move inst} $moves {
    set input [clock_input $inst]
    set feed [$input getNet]
    if {$move eq "raise"} {
      $input disconnect
      $input connect [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
      dict set raised [$inst getName] 1
    } else {
      lassign [$inst getLocation] x y
      set buffer [odb::dbInst_create $block $delay_cell clkbuf_delay_$delay_buffers]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_delay_$delay_buffers]
      $net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $input connect $net
      incr delay_buffers
    }
  }
  puts "cts: balance round $round moved [expr {[llength $moves] / 2}] nodes"
  if {![llength $moves]} break
  detailed_placement
}

# a delay buffer whose leaf was later fed from above it has no load left
set removed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_delay_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "cts: balance added [expr {$delay_buffers - $removed}] delay buffers and fed [dict size $raised] nodes from a level higher"

# late leaves
# a leaf buffer whose flops are on average more than twice the tolerance after the mean of all
# sinks is made SLVT, which moves only its own flops. the texel cache's compare-stage leaf stood
# 30 ps after the mean in run 045 and put nine flops 1.0 ps past the partition's latency budget.
# on that routed partition SLVT took the leaf's flops from 301.0 to 290 ps and the late end of
# all sinks to 296.0 ps. raising such leaves instead loaded the nets above them and swung the tree
estimate_parasitics -placement
set arrival [dict create]
set all {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set value [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  } elseif {[string match fakeram* $master]} {
    set value [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  } else {
    continue
  }
  dict set arrival [$inst getName] $value
  lappend all $value
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set late_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![string match BUF*_ASAP7_75t_L [[$inst getMaster] getName]]} continue
  lassign [clock_children [[$inst findITerm Y] getNet]] sinks nodes
  if {[llength $nodes] || ![llength $sinks]} continue
  set values {}
  foreach sink $sinks {
    lappend values [dict get $arrival [$sink getName]]
  }
  set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
  if {$offset <= 2 * $balance_tolerance} continue
  regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] _ASAP7_75t_SL faster
  $inst swapMaster [[ord::get_db] findMaster $faster]
  puts "cts: late leaf [$inst getName], [llength $sinks] sinks [format %.1f $offset] ps after the mean, made SLVT"
  incr late_leaves
}
puts "cts: $late_leaves late leaves made SLVT"
estimate_parasitics -placement
repair_clock_nets
unset_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
set_dont_use $base_dont_use
detailed_placement

# constraints again, on the built tree
# the port budgets now count from the mean arrival at the registers, picked on these parasitics
# and again whenever they are estimated anew (corners.tcl)
estimate_parasitics -placement
read_constraints
report_worst_slack -max
report_worst_slack -min

# setup repair
repair_timing -setup -skip_last_gasp -verbose

# hold repair
# hold buffers stay out of SLVT, and a margin is left for the block's hold in flat timing
# the kit's delay cells (HB1xp67 to HB4xp67) give a hold path more delay for their area than
# a buffer; the platform's *xp* pattern bars them everywhere else (run 028: buffers alone took
# 10.28% of the partition's cell area against the 10% target)
set_dont_use *_ASAP7_75t_SL
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 10 -verbose
unset_dont_use *_ASAP7_75t_SL
set_dont_use $base_dont_use

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
proc core_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![$master isFiller]} {
      lappend cells $inst
    }
  }
  return $cells
}
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}
set cells [core_cells]
set hold_buffers {}
set slvt 0
foreach inst $cells {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    lappend hold_buffers $inst
  }
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set hold_share [expr {100.0 * [cell_area $hold_buffers] / [cell_area $cells]}]
set slvt_share [expr {100.0 * $slvt / [llength $cells]}]

# insertion from clk to every flop and memory clock pin
# late arrivals at SS, with the 5% derate of the constraints
set flop_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set sinks [concat $flop_clocks $memory_clock_pins]
set arrivals {}
foreach pin $sinks {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set memory_arrivals {}
foreach pin $memory_clock_pins {
  lappend memory_arrivals [format %.1f [get_property $pin arrival_max_rise]]
}

set memory_enables [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $memory_clock_pins] -filter "direction == output"]] -filter "name == ENA"]
report_checks -to $memory_enables -path_delay max -scenes slow -digits 1 > $reports/cts_memory_enables.txt

report_clock_latency -scenes slow -digits 1 > $reports/cts_latency_slow.txt
report_clock_latency -scenes fast -digits 1 > $reports/cts_latency_fast.txt
report_clock_skew -setup -scenes slow -digits 1 > $reports/cts_skew_slow.txt
report_clock_skew -hold -scenes fast -digits 1 > $reports/cts_skew_fast.txt
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup_slow.txt
report_checks -path_delay min -scenes slow -sort_by_slack -group_path_count 5 -digits 1 > $reports/cts_hold_slow.txt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 5 -digits 1 > $reports/cts_hold_fast.txt
report_worst_slack -max > $reports/cts_wns.txt
report_worst_slack -min > $reports/cts_whs.txt
report_tns > $reports/cts_tns.txt
report_clock_properties
report_design_area

proc first_slack {file} {
  set text [exec cat $file]
  if {[regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    return $slack
  }
  return "none"
}
puts "cts: insertion at SS over [llength $arrivals] sinks, min [format %.1f [lindex $arrivals 0]] max [format %.1f [lindex $arrivals end]] mean [format %.1f $mean] ps, spread [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]] ps"
puts "cts: memory clock arrivals at SS $memory_arrivals ps"
puts "cts: memory gate enables, setup slack at SS [first_slack $reports/cts_memory_enables.txt] ps"
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sampler_partition"] -filter "name == clk"] {
  puts "cts: [get_full_name $pin] arrival at SS [format %.1f [get_property $pin arrival_max_rise]] ps"
}
puts "cts: setup slack at SS [first_slack $reports/cts_setup_slow.txt], hold slack at SS [first_slack $reports/cts_hold_slow.txt], at FF [first_slack $reports/cts_hold_fast.txt]"
puts "cts: [exec cat $reports/cts_wns.txt] [exec cat $reports/cts_tns.txt] [exec cat $reports/cts_whs.txt], [llength $cells] cells"
puts "cts: [llength $hold_buffers] hold buffers, [format %.2f $hold_share]% of cell area, SLVT [format %.1f $slvt_share]%"

write_db $::env(STAGE_OUT)
