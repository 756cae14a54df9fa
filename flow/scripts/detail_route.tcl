source $::env(PROJECT_DIR)/flow/scripts/corners.tcl

# detailed route
# the default rip-up order left the partition's bank 3 clock pin, whose access point lay on a
# worker's edge in the third pass, without a path (DRT-0255), so another seed is given
detailed_route -output_drc $reports/route_drc.rpt -output_maze $::env(BUILD_DIR)/maze.log \
  -droute_end_iter 64 -or_seed 3 -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain"
}
check_antennas -report_file $reports/route_antennas.log

# fill
# every row is filled after routing with plain filler, whose only metal is the rails. filled before
# routing, the rows that end at the inner banks left the router no path to the banks' pins.
# placement blockages are removed first, or their rows stay empty.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $::env(STAGE_OUT)
