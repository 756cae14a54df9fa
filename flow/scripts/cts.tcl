set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
source $platform/liberty_suppressions.tcl

# both corners in one session
# hold is repaired at SS and FF together, setup binds at SS
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}

# memories, typical view at both corners
# a library name is read once a session, so the fast corner gets a renamed run-time copy
foreach memory {fakeram_256x64 fakeram7_256x32 fakeram_32x46} {
  read_liberty -corner slow $platform/lib/NLDM/$memory.lib
  set text [exec cat $platform/lib/NLDM/$memory.lib]
  set copy $::env(BUILD_DIR)/${memory}_fast.lib
  set channel [open $copy w]
  puts $channel [regsub "library\\($memory\\)" $text "library(${memory}_fast)"]
  close $channel
  read_liberty -corner fast $copy
}
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set sdc $::env(PROJECT_DIR)/flow/$design.sdc
read_sdc $sdc

# scan_en free, as at placement
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set base_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $base_dont_use

# memory clock pins off the tree
# the tree builder would give the memories a macro tree of their own, clocked well before the
# flops. they are hung on the register tree once it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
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
      return 1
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
  $iterm connect [[$best findITerm Y] getNet]
  puts "cts: [[$iterm getInst] getName] clock on [$best getName], [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um away"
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
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup_slow.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 > $reports/cts_hold_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/cts_hold_fast.txt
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
puts "cts: setup slack at SS [first_slack $reports/cts_setup_slow.txt], hold slack at SS [first_slack $reports/cts_hold_slow.txt], at FF [first_slack $reports/cts_hold_fast.txt]"
puts "cts: [exec cat $reports/cts_wns.txt] [exec cat $reports/cts_tns.txt] [exec cat $reports/cts_whs.txt], [llength $cells] cells"
puts "cts: [llength $hold_buffers] hold buffers, [format %.2f $hold_share]% of cell area, SLVT [format %.1f $slvt_share]%"

write_db $::env(STAGE_OUT)
