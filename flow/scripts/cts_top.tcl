# both corners, with ideal clocks until the tree is built
set before_tree 1
source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
read_sdc $sdc

# scan_en free, as at placement
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# partition register arrivals
# this session knows the partition only by its timing view, whose clock tree paths give the
# latest and earliest register, not the mean. the mean from the clk pin is read at SS from the
# partition's routed netlist and parasitics, in an sta session of its own.
set partition_netlist $partition_dir/6_final.v
set partition_spef $partition_dir/6_final.spef
foreach file [list $partition_netlist $partition_spef] {
  if {![file readable $file]} {
    error "the partition's $file is missing"
  }
}
set probe $::env(BUILD_DIR)/partition_arrivals.tcl
set channel [open $probe w]
puts $channel [string map [list @PLATFORM@ $platform @NETLIST@ $partition_netlist @SPEF@ $partition_spef] {
  suppress_msg 1212
  foreach vt {LVT RVT SLVT} {
    read_liberty @PLATFORM@/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty @PLATFORM@/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty @PLATFORM@/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty @PLATFORM@/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty @PLATFORM@/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach memory {fakeram_256x64 fakeram7_256x32 fakeram_32x46} {
    read_liberty @PLATFORM@/lib/NLDM/$memory.lib
  }
  read_verilog @NETLIST@
  link_design sampler_partition
  read_spef @SPEF@
  create_clock -name clk -period 888.9 [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_case_analysis 0 [get_ports scan_en]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  puts "inside [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]"
}]
close $channel
set probe_log [exec sta -no_init -no_splash -exit $probe 2>@1]
if {![regexp {inside (\d+) (\S+) (\S+) (\S+)} $probe_log -> inside_count inside_min inside_max inside_mean] || $inside_count == 0} {
  error "no register arrivals from the partition's netlist:\n$probe_log"
}
puts "cts: partition registers from clk at SS, $inside_count sinks, min [format %.1f $inside_min] max [format %.1f $inside_max] mean [format %.1f $inside_mean] ps"

# partition clock pins and the memory's clock gate off the tree
# the tree builder would put the partitions and the memory on a macro tree of their own and
# balance the spine to the view's max_clock_tree_path, the partition's latest register, which
# left the spine 26 to 52 ps after the partitions' mean. the partitions get an H of their own
# below, and the memory's gate joins the register tree once it is built.
set partition_clocks {}
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sampler_partition"} {
    set iterm [$inst findITerm clk]
    lappend partition_clocks $iterm
    $iterm disconnect
  } elseif {[string match fakeram* $master]} {
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName] has no clock gate on its clock pin"
    }
    set iterm [[$driver getInst] findITerm CLK]
    lappend memory_clocks $iterm
    $iterm disconnect
  }
}
if {[llength $partition_clocks] != 4} {
  error "the top holds [llength $partition_clocks] partitions, not four"
}
puts "cts: [llength $partition_clocks] partition clock pins and [llength $memory_clocks] memory clock gate taken off the tree"

# register tree
# RVT and SLVT are barred while it is built, so that its dummy loads are LVT as well
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# memory onto the register tree
# its clock gate stands in the row nearest the memory's clock pin, and joins the nearest leaf net
# among those that reach flops from clk through buffers alone. the gate is sized up from the
# RTL's ICGx1, as in the partition, to drive the memory's 25 fF clock pin.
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
  set gate [$iterm getInst]
  set memory_pin ""
  foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[string match fakeram* [[[$pin getInst] getMaster] getName]]} {
      set memory_pin $pin
    }
  }
  if {$memory_pin eq ""} {
    error "[$gate getName] drives no memory clock pin"
  }
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  lassign [$memory_pin getAvgXY] -> x y
  set best_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {max([$box yMin] - $y, $y - [$box yMax], 0) + max([$box xMin] - $x, $x - [$box xMax], 0)}]
    if {$best_row eq "" || $distance < $best_distance} {
      set best_row $row
      set best_distance $distance
    }
  }
  set box [$best_row getBBox]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - 2 * $dbu)}]
  set y [$box yMin]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm Y] getNet]
  puts "cts: memory clock gate [$gate getName] at [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]] on [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}
repair_clock_nets
set register_roots {}
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  lappend register_roots $iterm
}

# partition feed
# an H from the foot: a trunk to halfway between the south and north clk pins, two branches alike
# from there, and a buffer beside each pin. every copy is reached through the same cells and
# lengths, so that the four are clocked alike at every corner. repeaters stand about 90 um apart,
# since at 50 um the extra stages made the H 30 ps slower.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
# a point on a macro moves sideways to that macro's nearer edge, 2 um clear
proc clear_of_blocks {x y} {
  foreach box $::blocks {
    set halo $::dbu
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - 2 * $halo}]
      } else {
        set x [expr {[$box xMax] + 2 * $halo}]
      }
    }
  }
  return $x
}
proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::buffer_master clkbuf_$name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

set pin_x {}
set pin_y {}
foreach iterm $partition_clocks {
  lassign [$iterm getAvgXY] -> x y
  lappend pin_x $x
  lappend pin_y $y
}
set west [tcl::mathfunc::min {*}$pin_x]
set east [tcl::mathfunc::max {*}$pin_x]
set south [tcl::mathfunc::min {*}$pin_y]
set north [tcl::mathfunc::max {*}$pin_y]
set middle_x [expr {($west + $east) / 2.0}]
set middle_y [expr {($south + $north) / 2.0}]

# the branch ends stand clear above the memory, and as far below the north pins as above the south ones
set memory_top 0
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set memory_top [expr {max($memory_top, [[$inst getBBox] yMax])}]
  }
}
set branch [expr {min($middle_y - $south, $middle_y - $memory_top - 2 * $dbu)}]

lassign [[[$block findBTerm clk] getBBox] xMin] port_x
set trunk_bottom [expr {[[$block getCoreArea] yMin] + $dbu}]
set segments [expr {int(ceil(($middle_y - $trunk_bottom) / (90.0 * $dbu)))}]
set net [clock_buffer partition_0 $port_x $trunk_bottom $clock_net]
set partition_root [[$net getFirstOutput] getInst]
for {set k 1} {$k < $segments} {incr k} {
  set y [expr {$trunk_bottom + $k * ($middle_y - $trunk_bottom) / $segments}]
  set x [expr {$port_x + $k * ($middle_x - $port_x) / $segments}]
  set net [clock_buffer partition_$k [clear_of_blocks $x $y] $y $net]
}
set split [clock_buffer partition_split $middle_x $middle_y $net]
set ends {}
foreach {side direction} {south -1 north 1} {
  dict set ends $side [clock_buffer partition_$side $middle_x [expr {$middle_y + $direction * $branch}] $split]
}
set buffer_width [$buffer_master getWidth]
foreach iterm $partition_clocks {
  lassign [$iterm getAvgXY] -> x y
  set side [expr {$y < $middle_y ? "south" : "north"}]
  set x [expr {$x < $middle_x ? $x + $dbu : $x - $dbu - $buffer_width}]
  set name [[$iterm getInst] getName]
  $iterm connect [clock_buffer partition_$name $x $y [dict get $ends $side]]
}
puts "cts: partition H of [expr {$segments + 7}] buffers, trunk to [format %.1f [expr {$middle_y / $dbu}]] um, branches of [format %.1f [expr {$branch / $dbu}]] um"
unset_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
set_dont_use $base_dont_use

# arrivals on the built tree
# late arrivals at SS with the derates of the constraints, as flat timing counts them
read_constraints
estimate_parasitics -placement
set spine_sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "sampler_partition"} {
    lappend spine_sinks $pin
  }
}
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == sampler_partition"] -filter "name == clk"]
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
proc balance_error {} {
  return [expr {[mean_arrival $::partition_pins] + $::inside_mean - [mean_arrival $::spine_sinks]}]
}

# balance
# the earlier of the two trees gets buffers at its root until the spine's mean arrival is nearest
# the partitions' mean register arrival, their mean clk pin arrival plus the mean inside
proc root_delay {name loads} {
  set block [ord::get_db_block]
  set input [[$block findBTerm clk] getNet]
  set output [clock_buffer $name $::port_x $::trunk_bottom $input]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return [[$output getFirstOutput] getInst]
}
proc remove_root_delay {buffer loads} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
proc balance {} {
  global delays register_roots partition_root
  set error [balance_error]
  while {$delays < 24} {
    if {$error > 0} {
      set loads $register_roots
    } else {
      set loads [list [$partition_root findITerm A]]
    }
    set buffer [root_delay delay_$delays $loads]
    estimate_parasitics -placement
    set next [balance_error]
    if {abs($next) >= abs($error)} {
      remove_root_delay $buffer $loads
      estimate_parasitics -placement
      break
    }
    if {$error > 0} {
      set register_roots [list [$buffer findITerm A]]
    } else {
      set partition_root $buffer
    }
    set error $next
    incr delays
  }
  puts "cts: $delays delay buffers, partitions later than the spine by [format %.1f [balance_error]] ps"
}
puts "cts: before balance, partitions later than the spine by [format %.1f [balance_error]] ps"
set delays 0
balance

# memory gate's tap
# on a leaf net the gate put the memory's clock 75 ps after the spine's mean, so it is tried on
# each net up the ungated chain above that leaf, and stays where the memory's clock arrival
# comes nearest the spine's mean
foreach gate_clock $memory_clocks {
  set gate [$gate_clock getInst]
  set memory_pin [get_pins -of_objects [get_nets -of_objects [get_pins [$gate getName]/GCLK]] -filter "direction == input"]
  set taps {}
  set net [$gate_clock getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    lappend taps $net
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  set best ""
  foreach tap [lrange $taps 0 2] {
    $gate_clock disconnect
    $gate_clock connect $tap
    estimate_parasitics -placement
    set offset [expr {[get_property $memory_pin arrival_max_rise] - [mean_arrival $spine_sinks]}]
    puts "cts: [$gate getName] from [$tap getName], memory clock [format %+.1f $offset] ps from the spine's mean"
    if {$best eq "" || abs($offset) < abs($best_offset)} {
      set best $tap
      set best_offset $offset
    }
  }
  $gate_clock disconnect
  $gate_clock connect $best
  puts "cts: [$gate getName] fed from [$best getName]"
}
estimate_parasitics -placement

# fill input registers
# the l2_fill inputs may change right at the mean arrival, and with no common path between the
# reference register and the fill registers the derates of the whole tree come off their hold
# slack. the fill registers' clock gate is fed from one level higher in the tree at a time,
# through a buffer of its own, as long as the inputs' setup (the gate's enable among them) and
# the launched copies' setup and hold stay above 20 ps or no worse than before, and no register
# comes before the partitions' earliest. it stops at the first level at which the inputs keep
# 20 ps of hold without hold buffers.
set fill_ports [get_ports {l2_fill_valid l2_fill_id[*] l2_fill_beat[*] l2_fill_data[*]}]
set frontier {}
foreach port $fill_ports {
  lappend frontier [[$block findBTerm [get_full_name $port]] getNet]
}
set flops {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend flops $inst
      } elseif {[string match BUF* $master]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}
set fill_gates {}
set fill_registers {}
foreach inst [lsort -unique $flops] {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {$driver ni $fill_gates} {
        lappend fill_gates $driver
      }
      lappend fill_registers [$inst getName]
      break
    }
    if {![string match BUF* $master]} break
    set net [[$driver findITerm A] getNet]
  }
}
set fill_cells {}
set fill_clocks {}
foreach name $fill_registers {
  lappend fill_cells [sta::find_instance $name]
  lappend fill_clocks [sta::find_pin $name/CLK]
}
set earliest [expr {[tcl::mathfunc::min {*}[lmap pin $partition_pins {get_property $pin arrival_max_rise}]] + $inside_min}]

# the constraints are read again each time, since the reference register of the input delays
# could be one of the fill registers
proc worst {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
}
proc fill_figures {} {
  estimate_parasitics -placement
  read_constraints
  set first [tcl::mathfunc::min {*}[lmap pin $::fill_clocks {get_property $pin arrival_max_rise}]]
  return [list [worst -from $::fill_ports -path_delay min] [worst -from $::fill_ports -path_delay max] \
    [worst -from $::fill_cells -path_delay min] [worst -from $::fill_cells -path_delay max] $first]
}
proc fill_line {figures} {
  lassign $figures hold setup copy_hold copy_setup first
  return "inputs hold [format %.1f $hold] setup [format %.1f $setup], launched hold [format %.1f $copy_hold] setup [format %.1f $copy_setup], first register [format %.1f $first] ps"
}
set figures [fill_figures]
lassign $figures -> start_setup start_copy_hold start_copy_setup
puts "cts: fill inputs into [llength $fill_registers] registers behind [llength $fill_gates] clock gates, [fill_line $figures]"
foreach gate $fill_gates {
  set clock [$gate findITerm CLK]
  set original [$clock getNet]
  set taps {}
  set net [[[[$original getFirstOutput] getInst] findITerm A] getNet]
  while {$net ne "NULL"} {
    lappend taps $net
    if {[llength [$net getBTerms]]} break
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  lassign [$gate getLocation] x y
  $clock disconnect
  set gate_net [clock_buffer fill_[lsearch $fill_gates $gate] [expr {$x - 2 * $dbu}] $y $original]
  $clock connect $gate_net
  set feed [[$gate_net getFirstOutput] getInst]
  set chosen ""
  foreach tap $taps {
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $tap
    set next [fill_figures]
    puts "cts: [$gate getName] from [$tap getName], [fill_line $next]"
    lassign $next hold setup copy_hold copy_setup first
    if {$setup < min(20.0, $start_setup) || $copy_hold < min(20.0, $start_copy_hold) \
      || $copy_setup < min(20.0, $start_copy_setup) || $first < $earliest || $hold <= [lindex $figures 0]} break
    set chosen $tap
    set figures $next
    if {$hold >= 20.0} break
  }
  if {$chosen eq ""} {
    $clock disconnect
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $gate_net
    $clock connect $original
    puts "cts: [$gate getName] stays on [$original getName]"
  } else {
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $chosen
    puts "cts: [$gate getName] fed from [$chosen getName]"
  }
}
estimate_parasitics -placement
balance

# fine balance
# the last delay buffer takes the size that leaves the spine nearest the partitions, which trims the
# step of a whole buffer to a few ps
if {$delays} {
  set buffer [$block findInst clkbuf_delay_[expr {$delays - 1}]]
  set best [$buffer getMaster]
  set best_error [balance_error]
  foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
    set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
    if {$master eq "NULL"} continue
    $buffer swapMaster $master
    estimate_parasitics -placement
    set error [balance_error]
    if {abs($error) < abs($best_error)} {
      set best $master
      set best_error $error
    }
  }
  $buffer swapMaster $best
  estimate_parasitics -placement
  puts "cts: last delay buffer [$best getName], partitions later than the spine by [format %.1f [balance_error]] ps"
}
detailed_placement

# constraints again, on the built tree
# the port budgets now count from the mean arrival at the registers
read_constraints
estimate_parasitics -placement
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

# clock figures at SS
# the partitions' registers are estimated as each clk pin's arrival plus the partition's own spread
set arrivals {}
foreach pin $spine_sinks {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set spine_mean [mean_arrival $spine_sinks]
puts "cts: spine at SS over [llength $arrivals] sinks, min [format %.1f [lindex $arrivals 0]] max [format %.1f [lindex $arrivals end]] mean [format %.1f $spine_mean] ps"
set lowest [lindex $arrivals 0]
set highest [lindex $arrivals end]
foreach pin $partition_pins {
  set arrival [get_property $pin arrival_max_rise]
  set lowest [expr {min($lowest, $arrival + $inside_min)}]
  set highest [expr {max($highest, $arrival + $inside_max)}]
  puts "cts: [get_full_name $pin] at SS [format %.1f $arrival] ps, registers min [format %.1f [expr {$arrival + $inside_min}]] max [format %.1f [expr {$arrival + $inside_max}]] mean [format %.1f [expr {$arrival + $inside_mean}]] ps"
}
puts "cts: both levels at SS, insertion [format %.1f $highest] ps, skew [format %.1f [expr {$highest - $lowest}]] ps"
puts "cts: setup slack at SS [first_slack $reports/cts_setup_slow.txt], hold slack at SS [first_slack $reports/cts_hold_slow.txt], at FF [first_slack $reports/cts_hold_fast.txt]"
puts "cts: [exec cat $reports/cts_wns.txt] [exec cat $reports/cts_tns.txt] [exec cat $reports/cts_whs.txt], [llength $cells] cells"
puts "cts: [llength $hold_buffers] hold buffers, [format %.2f $hold_share]% of cell area, SLVT [format %.1f $slvt_share]%"

write_db $::env(STAGE_OUT)
