include = "signoff/sampler_partition_eco1.limits.toml"
design = "eco/sampler_partition.json"

[files]
synth = "build/eco1/sampler_partition/1_synth.v"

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
