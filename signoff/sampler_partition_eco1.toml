include = "signoff/sampler_partition_eco1.limits.toml"
design = "eco/sampler_partition.json"

[files]
synth = "build/eco1/sampler_partition/1_synth.v"
odb = "build/eco1/sampler_partition/6_final.odb"
gds = "build/eco1/sampler_partition/6_final.gds"

# the ECO against release 1.1's routed partition
[frozen]
start = "build/sampler_partition/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_depth_filter.u_compare._468_", "u_depth_filter.u_compare._508_"]
reason = "ECO 1 removes the compare's both-zero NOR3 and its OR3 complement, whose mantissa terms the denormal rule drops; an inverter of the exponent detect takes the NOR3's place"

# bounds of the ECO, from the netlist patch and the trial route
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5

[[mode]]
name = "func"
sdc = ["flow/sampler_partition.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sampler_partition.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

# the spine's memory, for the top-level bench that tests the partition in place
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# the spine returns the page-table credit with the reply, so only the partition's own bench
# can hold the credit back and see a second walk wait for it
[[extra_bench]]
top = "sampler_partition_tb"
files = ["build/eco1/src/tests/units/sampler_partition_tb.sv"]
plusargs = ["+verilator+seed+1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# port budgets, the top's flat need through each group of pins on the routed top of run 019
# (scripts/port_budgets.tcl) plus 20 ps, rounded up to 10 ps and never below the first budget;
# "*" carries the reset input and the loosest output, and each group sets its own
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.34]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["lk_*", "ptw_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.34]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["res_*", "cfg_*", "evt_*"]
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["fill_*", "miss_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5333]
output_ns = [0.0, 0.5333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
