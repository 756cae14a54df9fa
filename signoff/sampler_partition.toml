include = "signoff/sampler_partition.limits.toml"
design = "designs/sampler_partition.json"

[files]
synth = "build/sampler_partition/1_synth.v"
odb = "build/sampler_partition/6_final.odb"
gds = "build/sampler_partition/6_final.gds"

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
files = ["tests/units/sampler_partition_tb.sv"]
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
