# partition port budgets from the top's paths
# an input's budget is the latest arrival at the partition pin, an output's the time from the pin to
# the spine's capture, both counted from the mean clock arrival at the partition's port registers
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/bohorok_tex.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(BUDGET_SPEF)]} {
  read_spef $::env(BUDGET_SPEF)
} else {
  estimate_parasitics -placement
}

# the partition's own mean insertion from its clock pin to its port registers, at SS
set inside $::env(BUDGET_INSERTION)
set period 888.9

foreach {name patterns} {
  north {lk_valid lk_data* ptw_req_credit ptw_rsp_valid ptw_rsp_data* lk_credit ptw_req_valid ptw_req_vpn*}
  middle {res_credit cfg_map_log2* cfg_flush res_valid res_data* evt_*}
  reset {rst_n}
  south {fill_valid fill_id* fill_beat* fill_data* miss_credit miss_valid miss_data*}
} {
  set input_budget ""
  set output_budget ""
  foreach inst {u_part_sw u_part_nw u_part_se u_part_ne} {
    set reference [expr {[get_property [get_pins $inst/clk] arrival_max_rise] + $inside}]
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $inst/$pattern] {
        set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
        if {![llength $paths]} continue
        set slack [get_property [lindex $paths 0] slack]
        if {[get_property $pin direction] eq "input"} {
          set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $reference}]
          if {$input_budget eq "" || $arrival > [lindex $input_budget 0]} {
            set input_budget [list $arrival [get_full_name $pin] $slack]
          }
        } else {
          set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
          set outside [expr {$period + $reference - ($arrival + $slack)}]
          if {$output_budget eq "" || $outside > [lindex $output_budget 0]} {
            set output_budget [list $outside [get_full_name $pin] $slack]
          }
        }
      }
    }
  }
  foreach {kind budget} [list input $input_budget output $output_budget] {
    if {$budget eq ""} continue
    lassign $budget value pin slack
    puts "budget: $name $kind [format %.1f $value] ps outside the partition, at $pin (top slack [format %.1f $slack] ps)"
  }
}
