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

# register port clock, 100 MHz in both modes
set register_period 10000.0
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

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

# the second-level page-table memory has a typical view only, so it carries a wider derate
set memories [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port drivers and loads
# timing views are written without the driver, which write_timing_model would fold into every arc
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
# they count from the mean clock arrival at the registers of each clock. the flow's sessions,
# which load SS and FF together, pick the register as sign-off picks it in its SS session
# (flow_reference in the flow's corner set-up, which sets ::flow_reference_corner).
if {[info exists ::flow_reference_corner]} {
  set core [flow_reference clk $::flow_reference_corner]
  set register_side [flow_reference reg_clk $::flow_reference_corner]
} else {
  set core [at_mean_arrival clk]
  set register_side [at_mean_arrival reg_clk]
}

# shader request and result
if {$mode eq "func"} {
  set shader 356
  set fabric 489
  set register_budget [expr {$register_period / 2}]
  set other 356
} else {
  set shader 5000
  set fabric 5000
  set register_budget 5000
  set other 5000
}
set_input_delay {*}$core -max $shader [get_ports {shd_req_valid shd_req_data[*] shd_res_ready}]
set_input_delay {*}$core -min 0 [get_ports {shd_req_valid shd_req_data[*] shd_res_ready}]
set_output_delay {*}$core -max $shader [get_ports {shd_req_ready shd_res_valid shd_res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {shd_req_ready shd_res_valid shd_res_data[*]}]

# L2 request and fill
set_input_delay {*}$core -max $fabric [get_ports {l2_req_ready l2_fill_valid l2_fill_id[*] l2_fill_beat[*] l2_fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {l2_req_ready l2_fill_valid l2_fill_id[*] l2_fill_beat[*] l2_fill_data[*]}]
set_output_delay {*}$core -max $fabric [get_ports {l2_req_valid l2_req_data[*] l2_fill_credit}]
set_output_delay {*}$core -min 0 [get_ports {l2_req_valid l2_req_data[*] l2_fill_credit}]

# register port
set_input_delay {*}$register_side -max $register_budget [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_side -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_side -max $register_budget [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_side -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan
# chains 0 to 7 run on clk and chain 8 on reg_clk
set_input_delay {*}$core -max $other [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max $other [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$register_side -max $other [get_ports {scan_in[8]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_side -max $other [get_ports {scan_out[8]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[8]}]

# resets
# their delays count from the clock's edge at the pin, not from the tree's mean arrival, because the
# bound below ignores clock latency and would otherwise charge the tree to the launch side alone
set_input_delay -clock clk -max $other [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock reg_clk -max $other [get_ports reg_rst_n]
set_input_delay -clock reg_clk -min 0 [get_ports reg_rst_n]
# rst_n and reg_rst_n are asynchronous at the pin and each feeds only its own two-flop synchronizer,
# so their paths are bounded to one core period instead of timed against a clock
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# a synchronizer resolves whatever the reset pin does near its edge, so these paths have no hold check
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register port crossing
# the request crosses as a toggle through a two-flop synchronizer, and the write enable, address and
# write data are held in reg_clk registers that clk samples only after the toggle has crossed, so
# every path into clk is bounded to one core period
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# those registers are stable for several clk cycles around the sample, so there is no hold check
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# the acknowledge toggle and the core ready cross back through two-flop synchronizers, and the read
# data is held in clk registers that reg_clk samples only after the toggle has crossed
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# the read data is stable around the sample as well, so there is no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
