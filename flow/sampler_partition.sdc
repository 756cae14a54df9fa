source /opt/signoff/sdc.tcl

# mode: func unless signoff names another
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

# core clock
if {$mode eq "func"} {
  set period 888.9
} else {
  set period 10000.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en selects the mode at every scan flop and clock gate test enable
if {$mode eq "func"} {
  # functional mode: scan flops take D and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
} else {
  # shift mode: scan flops take SI and every clock gate is held open
  set_case_analysis 1 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they carry a wider derate
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port drivers and loads
# timing views are written without the driver, which write_timing_model would fold into every arc
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# clock edge of the slow view
# without a driver the view saw an ideal clock edge, and every clock-to-output arc came out about
# 6 ps faster than in place, where the top's partition buffer delivers 18 to 21 ps of slew at SS
# (run 033). the fast view keeps the ideal edge, the earlier one for hold.
if {[info exists ::env(TIMING_VIEW)] && [info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) eq "slow"} {
  set_input_transition 20 [get_ports clk]
}
set_load 10 [all_outputs]

# port budgets
# they count from the mean clock arrival at this partition's registers, outside the partition.
# each is the top's flat need on the routed top of run 019 (scripts/port_budgets.tcl) plus a
# 20 ps margin, rounded up to 10 ps, and never below the budget that the partition was first
# closed against. the south inputs (fill_*, miss_credit) rose from 380 to 420 ps after run 028,
# where the north copies' fill pins needed 390.5 and 392.5 ps flat (plus 20 ps, rounded up). at the top the spine registers that face a partition are clocked at that same
# arrival, so any difference between the two arrivals comes straight off these budgets. in shift
# every port has 6 ns.
# the flow's sessions, which load SS and FF together, pick the register as sign-off picks it in
# its SS session (flow_reference in the flow's corner set-up, which sets ::flow_reference_corner).
if {[info exists ::flow_reference_corner]} {
  set outside [flow_reference clk $::flow_reference_corner]
} else {
  set outside [at_mean_arrival clk]
}
if {$mode eq "func"} {
  set budgets {north_in 430 north_out 340 middle_in 340 middle_out 590 reset 260 south_in 420 south_out 470 scan 533.3}
} else {
  set budgets {north_in 6000 north_out 6000 middle_in 6000 middle_out 6000 reset 6000 south_in 6000 south_out 6000 scan 6000}
}

# lookup and page-table walk (north end)
set_input_delay {*}$outside -max [dict get $budgets north_in] [get_ports {lk_valid lk_data[*] ptw_req_credit ptw_rsp_valid ptw_rsp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {lk_valid lk_data[*] ptw_req_credit ptw_rsp_valid ptw_rsp_data[*]}]
set_output_delay {*}$outside -max [dict get $budgets north_out] [get_ports {lk_credit ptw_req_valid ptw_req_vpn[*]}]
set_output_delay {*}$outside -min 0 [get_ports {lk_credit ptw_req_valid ptw_req_vpn[*]}]

# result, configuration and events (mid-height)
set_input_delay {*}$outside -max [dict get $budgets middle_in] [get_ports {res_credit cfg_map_log2[*] cfg_flush}]
set_input_delay {*}$outside -min 0 [get_ports {res_credit cfg_map_log2[*] cfg_flush}]
set_output_delay {*}$outside -max [dict get $budgets middle_out] [get_ports {res_valid res_data[*] evt_*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*] evt_*}]

# reset from the spine's reset registers
set_input_delay {*}$outside -max [dict get $budgets reset] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# fill and line miss (south end)
set_input_delay {*}$outside -max [dict get $budgets south_in] [get_ports {fill_valid fill_id[*] fill_beat[*] fill_data[*] miss_credit}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_id[*] fill_beat[*] fill_data[*] miss_credit}]
set_output_delay {*}$outside -max [dict get $budgets south_out] [get_ports {miss_valid miss_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {miss_valid miss_data[*]}]

# scan, 60% of the period in func, where the chains carry no function
set_input_delay {*}$outside -max [dict get $budgets scan] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [dict get $budgets scan] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
