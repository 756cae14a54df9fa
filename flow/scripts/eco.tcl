source $::env(PROJECT_DIR)/flow/scripts/corners.tcl

# parasitics of the routed design
# the kit has one set of extraction rules, so both corners read the same parasitics
# the timer sees extracted parasitics only once they are read back
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set parasitics $::env(BUILD_DIR)/eco_before.spef
write_spef $parasitics
read_spef -corner slow $parasitics
read_spef -corner fast $parasitics
timing_summary eco_before

# cells and their places before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
# setup first, then hold with 5 ps kept for flat timing; new cells are legalized among the old
remove_fillers
global_route -start_incremental
repair_timing -setup -skip_last_gasp -verbose
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin 5 -verbose
unset_dont_use *_ASAP7_75t_SL
set_dont_use $base_dont_use
detailed_placement

# fill with plain filler, whose only metal is the rails
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells

# wires of every net on a new, resized or moved cell are removed, so the router rebuilds them
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# detailed route of the touched nets
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain"
}
check_placement -verbose
global_connect

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $parasitics
read_spef -corner slow $parasitics
read_spef -corner fast $parasitics
timing_summary eco_after
write_db $::env(STAGE_OUT)
