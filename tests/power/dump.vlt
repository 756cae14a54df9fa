`verilator_config

// one partition is enough for both levels, and leaving the other three out cuts the file to a third
tracing_off -scope "bohorok_tex_tb.dut.u_part_se*"
tracing_off -scope "bohorok_tex_tb.dut.u_part_n*"
