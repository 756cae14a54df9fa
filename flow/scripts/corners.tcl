# slow and fast corners in one session, for the stages after the clock tree
# setup binds at SS, hold is judged at SS and FF together
set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
source $platform/liberty_suppressions.tcl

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

# memories have a typical view only: it serves both corners, and the fast corner gets a renamed
# run-time copy, since a library name is read once a session
set memories [dict get {
  sampler_partition {fakeram_256x64 fakeram7_256x32 fakeram_32x46}
  bohorok_tex {fakeram_256x128}
} $design]
foreach memory $memories {
  read_liberty -corner slow $platform/lib/NLDM/$memory.lib
  set text [exec cat $platform/lib/NLDM/$memory.lib]
  set copy $::env(BUILD_DIR)/${memory}_fast.lib
  set channel [open $copy w]
  puts $channel [regsub "library\\($memory\\)" $text "library(${memory}_fast)"]
  close $channel
  read_liberty -corner fast $copy
}

# the hardened partition at the top: its slow and fast views, each written in a session of its own
set partition_dir [file join [file dirname $::env(BUILD_DIR)] sampler_partition]
if {$design eq "bohorok_tex"} {
  read_liberty -corner slow $partition_dir/sampler_partition_slow.lib
  read_liberty -corner fast $partition_dir/sampler_partition_fast.lib
}

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports

# constraints on the built tree, in the mode that the flow closes
# scan_en is left free so that shift paths get hold repair, and its setup paths are left to the
# shift mode's own period
set sdc $::env(PROJECT_DIR)/flow/$design.sdc
proc read_constraints {} {
  set ::clock_tree_built 1
  set ::constraints_follow_parasitics 1
  read_sdc $::sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# port budgets in the flow's sessions
# each port delay counts from a register whose clock arrives at the mean of all registers, and the
# register is picked on the parasitics that the timer has when the constraints are read. sign-off
# reads the parasitics first and then the constraints, in one session a corner. the flow read them
# the other way round, on no parasitics, and its final slack on port paths was 4.1 ps (the top's
# l2_fill_valid) and 9.4 ps (the partition's res_data outputs) better than sign-off's on run 031's
# databases. so the constraints are read again whenever the parasitics change (read_constraints
# after read_spef, and the wrapper of estimate_parasitics below). and since at_mean_arrival, with
# SS and FF loaded together, picks the register nearest both means at once, whose late arrival at
# SS lay 3.2 ps from that of sign-off's pick on the partition, the flow picks as sign-off does in
# its SS session (flow_reference, which the project's SDC calls where ::flow_reference_corner is
# set). setup, which the flow judges at SS only, then reads as sign-off reads it; hold on port
# paths at FF counts from the SS pick's arrival at FF.
proc flow_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  if {![dict exists $means $corner]} {
    error "flow_reference: $name has no registers timed at the corner $corner"
  }
  set mean [dict get $means $corner]
  # the ranking of at_mean_arrival at one corner: the distance of the rising edge from the mean,
  # ties to the first name
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "flow_reference: $name reaches every register inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set ::flow_reference_pin($name) $label
  return [list -clock $name -reference_pin $pin]
}
set ::flow_reference_corner slow
set ::constraints_follow_parasitics 0
rename estimate_parasitics estimate_parasitics_command
proc estimate_parasitics {args} {
  estimate_parasitics_command {*}$args
  if {$::constraints_follow_parasitics} {
    read_constraints
  }
}
if {![info exists before_tree]} {
  read_constraints
}

# parasitics estimates; clock nets are routed on M4 and above
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# routing layers: the partition keeps to M5, the top routes signals up to M7
set top_layer [dict get {sampler_partition M5 bohorok_tex M7} $design]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

set base_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $base_dont_use

proc first_slack {file} {
  set text [exec cat $file]
  if {[regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    return $slack
  }
  return "none"
}

# timing summary of a stage, setup at SS and hold at SS and FF
proc timing_summary {stage} {
  set reports $::reports
  report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup_slow.txt
  report_checks -path_delay min -scenes slow -sort_by_slack -group_path_count 5 -digits 1 > $reports/${stage}_hold_slow.txt
  report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 5 -digits 1 > $reports/${stage}_hold_fast.txt
  report_tns > $reports/${stage}_tns.txt
  puts "$stage: setup slack at SS [first_slack $reports/${stage}_setup_slow.txt], hold slack at SS [first_slack $reports/${stage}_hold_slow.txt], at FF [first_slack $reports/${stage}_hold_fast.txt], [exec cat $reports/${stage}_tns.txt]"
}
