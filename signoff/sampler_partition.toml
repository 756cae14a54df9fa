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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# first port budgets: every partition port is registered inside, and the budgets give the
# spine 60% of the period; they are replaced by figures derived from the top's placed paths
[[timing.port]]
name = ["*"]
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
