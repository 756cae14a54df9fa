# the top's global route: the repair rounds of global_route.tcl, with a fresh route of the whole
# top in place of the incremental session
# inside the incremental session the top's repair stopped with GRT-0228 (an edge usage of 65535,
# which reads as a usage below zero) on two floorplans: the 40.28 um spine of run 016, and the
# 56.75 um spine on the partition of run 026, in the first round's setup repair over u_part_ne
# (run 028). the same spine on the partition of run 022 had completed (run 027), so the router's
# fault follows the routes, not the floorplan. outside the session the router has always
# completed. wires over 100 um are split in each repair (global_route.tcl), which keeps the
# fresh routes of long nets close to the routes that the repair was judged on (run 027).
# after the last fresh route, the setup misses that it leaves are repaired by threshold-voltage
# swaps alone: a swap keeps the cell's footprint and pins, so every route stays valid.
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

repair_timing -setup -sequence vt_swap -skip_last_gasp -verbose
check_placement -verbose
estimate_parasitics -global_routing
timing_summary grt_vt_swaps
write_db $::env(STAGE_OUT)
