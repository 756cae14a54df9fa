# the top's global route: the repair rounds of global_route.tcl, with a fresh route of the whole
# top in place of the incremental session
# inside the incremental session the top's repair stopped with GRT-0228 (an edge usage of 65535,
# which reads as a usage below zero) on two floorplans: the 40.28 um spine of run 016, and the
# 56.75 um spine on the partition of run 026, in the first round's setup repair over u_part_ne
# (run 028). the same spine on the partition of run 022 had completed (run 027), so the router's
# fault follows the routes, not the floorplan. outside the session the router has always
# completed. wires over 100 um are split in each repair (global_route.tcl), which keeps the
# fresh routes of long nets close to the routes that the repair was judged on (run 027).
# the setup misses that the last fresh route leaves go to the ECO stage. a threshold-voltage swap
# by repair_timing after that route stopped with EST-0104 (inconsistent parasitics state) as soon
# as it had an endpoint to repair (run 032).
rename global_route global_route_command
proc global_route {args} {
  if {"-start_incremental" in $args} {
    return
  }
  if {"-end_incremental" in $args} {
    set args [lsearch -all -inline -not -exact $args -end_incremental]
    lappend args -verbose
  }
  global_route_command {*}$args
}
source $::env(PROJECT_DIR)/flow/scripts/global_route.tcl
