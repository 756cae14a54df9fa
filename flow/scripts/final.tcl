source $::env(PROJECT_DIR)/flow/scripts/corners.tcl

# database, layout and netlist
# written before extraction, which drops the router's patches
set final_dir [file dirname $::env(STAGE_OUT)]
write_db $::env(STAGE_OUT)
write_def $final_dir/6_final.def
write_verilog $final_dir/6_final.v
write_verilog -include_pwr_gnd $final_dir/6_final_pg.v

# extraction
# the kit has one set of extraction rules, so both corners read the same parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/6_final.spef
# the timer sees extracted parasitics only once they are read back
read_spef -corner slow $final_dir/6_final.spef
read_spef -corner fast $final_dir/6_final.spef
# the port budgets' register is picked again on these parasitics, as sign-off picks it
read_constraints
write_sdc -no_timestamp $final_dir/6_final.sdc

# reports on extracted parasitics
timing_summary final
report_clock_skew -setup -scenes slow -digits 1 > $reports/final_skew_slow.txt
report_clock_skew -hold -scenes fast -digits 1 > $reports/final_skew_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area
