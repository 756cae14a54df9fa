include = "signoff/bohorok_tex.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bohorok_tex/1_synth.v"
odb = "build/bohorok_tex/6_final.odb"
gds = "build/bohorok_tex/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/bohorok_tex.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/bohorok_tex.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "sampler_partition"
lef = "build/sampler_partition/sampler_partition.lef"
gds = "build/sampler_partition/6_final.gds"
lib = { slow = "build/sampler_partition/sampler_partition_slow.lib", fast = "build/sampler_partition/sampler_partition_fast.lib", typical = "build/sampler_partition/sampler_partition_typical.lib" }
report = "build/signoff/sampler_partition/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# raw resets feed only their own synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.req_toggle", "u_register_port.running", "u_register_file.ack_toggle", "u_register_file.core_ready"]
reason = "request and acknowledge toggles and the two domains' ready flags cross through two-flop synchronizers. A register-port reset drops the running flag first, clears the request toggle a reg_clk period later and raises the flag only with the toggle at 0, so the core side never sees the toggle move without a request whatever the skew between the two paths."

[[crossing]]
scheme = "qualified"
from = ["u_register_port.req_addr", "u_register_port.req_wdata", "u_register_port.req_we", "u_register_file.ack_rdata"]
reason = "address, write data and read data are held while the toggle that qualifies them crosses"
