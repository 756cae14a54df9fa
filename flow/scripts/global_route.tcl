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
# the partition routes the nets that the repair touched incrementally. the top is routed afresh
# after its repair, since its incremental route has stopped with GRT-0228 (an edge usage of 65535).
# the new routes move the clock and data wires that the repair was judged on (the partition's
# fast-corner hold went from +10 ps to -7.3 ps in one round), so a second round repairs on them.
set incremental [expr {$design ne "bohorok_tex"}]
for {set round 1} {$round <= 2} {incr round} {
  if {$incremental} {
    global_route -start_incremental
  }
  repair_design
  repair_timing -setup -skip_last_gasp -verbose
  # hold buffers stay out of SLVT. 15 ps are kept, for the shift from global-route to extracted
  # parasitics (about 8 ps at FF on the partition) and the block's hold in flat timing.
  set_dont_use *_ASAP7_75t_SL
  repair_timing -hold -hold_margin 15 -verbose
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $base_dont_use
  detailed_placement
  if {$incremental} {
    global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt
  } else {
    global_route -congestion_report_file $reports/grt_congestion_repaired.rpt -verbose
  }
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
