source $::env(PROJECT_DIR)/flow/scripts/corners.tcl

# global route
# the platform's 0.25 adjustment on every layer; congestion is reported, never allowed to stand
set_global_routing_layer_adjustment M2-$top_layer 0.25
pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

# no edge of the routing grid may cross a memory pin
# the detailed router's workers are cut on these edges, and one that crossed bank 3's clock pin
# left it without a path (DRT-0255)
set edges [[$block getGCellGrid] getGridX]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    foreach edge $edges {
      if {$edge >= [$box xMin] && $edge <= [$box xMax]} {
        error "a routing grid edge at [expr {$edge / double($dbu)}] um crosses [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
estimate_parasitics -global_routing
timing_summary grt_before_repair

# repair on global-route parasitics
# the partition routes the nets that the repair touched incrementally, so that the wires of every
# other net stay as the repair judged them. the top's stage runs this script through
# global_route_top.tcl, which routes the whole top afresh in place of the incremental session,
# since that session stopped with GRT-0228 (an edge usage of 65535) at the top on two
# floorplans (runs 016 and 028). a fresh route of the whole top after the second round moved the
# wires of nets that no repair had touched: the long net from the shd_res_ready port at the top's
# foot to the result collector, 148 um, went from 114 to 240 ps of slew, and setup from -7.7 to
# -58.1 ps (run 023). at the top the repair also splits wires longer than 100 um, the limit that
# placement keeps, since the repairs after it leave such wires behind.
# a second round repairs on the routes of the first (the partition's fast-corner hold went from
# +10 ps to -7.3 ps in one round).
set max_wire [expr {$design eq "bohorok_tex" ? [list -max_wire_length 100] : {}}]
# slew is repaired with a 10% margin below the kit's 320 ps: without one the top's worst pin, the
# result collector's res_credit[0] inverter into a partition, ended at 319.8 ps in sign-off on
# run 031, and at 333.9 ps in a repeat of that run on another machine
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  repair_design {*}$max_wire -slew_margin 10
  repair_timing -setup -skip_last_gasp -verbose
  # hold buffers stay out of SLVT. a margin is kept for the shift from global-route to extracted
  # parasitics (about 5 ps at FF on the partition) and the block's hold in flat timing: 15 ps at
  # the top, whose worst hold at FF ended at +4.4 ps with it, and 12 ps in the partition, whose
  # worst hold at FF ended at +10.4 ps in sign-off with 15 ps while its hold buffers took 10.04%
  # of its cell area (run 030, against the 10% target).
  # the kit's delay cells (HB1xp67 to HB4xp67) give a hold path more delay for their area than
  # a buffer; the platform's *xp* pattern bars them everywhere else (run 028: buffers alone took
  # 10.28% of the partition's cell area against the 10% target)
  set_dont_use *_ASAP7_75t_SL
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  repair_timing -hold -hold_margin [expr {$design eq "bohorok_tex" ? 15 : 12}] -verbose
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $base_dont_use
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt
  estimate_parasitics -global_routing
  timing_summary grt_round_$round
}

# antennas: the kit's technology LEF has no antenna rules, so this reports and repairs nothing
check_antennas -report_file $reports/grt_antennas.log

check_placement -verbose
global_connect
estimate_parasitics -global_routing
timing_summary grt
write_db $::env(STAGE_OUT)
