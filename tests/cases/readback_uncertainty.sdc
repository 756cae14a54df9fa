# an uncertainty far beyond the specification's, so that the read-back timing of the views has
# negative setup and hold slack and scripts/view_readback.tcl must fail
set_clock_uncertainty -setup 600 [get_clocks clk]
set_clock_uncertainty -hold 600 [get_clocks clk]
