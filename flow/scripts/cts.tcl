# both corners, with ideal clocks until the tree is built
set before_tree 1
source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
read_sdc $sdc

# scan_en free, as at placement
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# memory clock pins off the tree
# the tree builder would give the memories a macro tree of their own, clocked well before the
# flops. they are hung on the register tree once it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend memory_clocks $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $memory_clocks] memory clock pins taken off the tree"

# clock tree
# RVT and SLVT are barred while it is built, so that its dummy loads are LVT as well
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# memories onto the register tree
# each clock pin joins the leaf net whose buffer is nearest, among the leaves that reach flops
# from clk through buffers alone
proc ungated {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$flops && [ungated [[$inst findITerm A] getNet]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "the tree has no leaf buffer that drives flops from clk ungated"
}
foreach iterm $memory_clocks {
  lassign [$iterm getAvgXY] -> x y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net [[$best findITerm Y] getNet]
  $iterm connect $net
  puts "cts: [[$iterm getInst] getName] clock on [$best getName], [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um away"
}

# memories in the channel
# a clock pin that faces the channel without rows is reached round the inner bank, and was clocked
# 140 ps after the flops. it gets a buffer of its own in the row at the channel's mouth, fed from
# above the leaves there.
set dbu [$block getDbUnitsPerMicron]
set memory_buffers 0
foreach iterm $memory_clocks {
  lassign [$iterm getAvgXY] -> x y
  set any_row ""
  set row_distance ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {max([$box xMin] - $x, $x - [$box xMax], 0) + max([$box yMin] - $y, $y - [$box yMax], 0)}]
    if {$any_row eq "" || $distance < $any_row} {
      set any_row $distance
    }
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $y)}]
    if {$row_distance eq "" || $distance < $row_distance} {
      set row_distance $distance
      set mouth [list [expr {min($x, [$box xMax] - 2 * $dbu)}] [$box yMin]]
    }
  }
  if {$any_row < 6 * $dbu || $row_distance eq ""} continue
  lassign $mouth mouth_x mouth_y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $mouth_x) + abs($leaf_y - $mouth_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # a pin more than 20 um up the channel is fed one level higher again
  set feed [[$best findITerm A] getNet]
  if {$row_distance > 20 * $dbu} {
    set parent [[$feed getFirstOutput] getInst]
    if {[string match BUF* [[$parent getMaster] getName]]} {
      set feed [[$parent findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_memory_$memory_buffers]
  $buffer setLocation $mouth_x $mouth_y
  $buffer setPlacementStatus PLACED
  set memory_net [odb::dbNet_create $block clknet_memory_$memory_buffers]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $memory_net
  $iterm disconnect
  $iterm connect $memory_net
  incr memory_buffers
  puts "cts: [[$iterm getInst] getName] clock on [$buffer getName] at [format %.1f [expr {double($mouth_x) / $dbu}]] [format %.1f [expr {double($mouth_y) / $dbu}]], [format %.1f [expr {double($row_distance) / $dbu}]] um from the pin, fed from [$feed getName]"
}
repair_clock_nets
unset_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
set_dont_use $base_dont_use
detailed_placement

# constraints again, on the built tree
# the port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# setup repair
repair_timing -setup -skip_last_gasp -verbose

# hold repair
# hold buffers stay out of SLVT, and a margin is left for the block's hold in flat timing
set_dont_use *_ASAP7_75t_SL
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
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sampler_partition"] -filter "name == clk"] {
  puts "cts: [get_full_name $pin] arrival at SS [format %.1f [get_property $pin arrival_max_rise]] ps"
}
puts "cts: setup slack at SS [first_slack $reports/cts_setup_slow.txt], hold slack at SS [first_slack $reports/cts_hold_slow.txt], at FF [first_slack $reports/cts_hold_fast.txt]"
puts "cts: [exec cat $reports/cts_wns.txt] [exec cat $reports/cts_tns.txt] [exec cat $reports/cts_whs.txt], [llength $cells] cells"
puts "cts: [llength $hold_buffers] hold buffers, [format %.2f $hold_share]% of cell area, SLVT [format %.1f $slvt_share]%"

write_db $::env(STAGE_OUT)
