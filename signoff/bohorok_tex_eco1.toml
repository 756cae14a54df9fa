include = "signoff/bohorok_tex_eco1.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco1/bohorok_tex/1_synth.v"
odb = "build/eco1/bohorok_tex/6_final.odb"
gds = "build/eco1/bohorok_tex/6_final.gds"

# the ECO against release 1.1's routed top; M8 and M9 hold only the top's grid
[frozen]
start = "build/bohorok_tex/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]
reason = "ECO 1 adds three cells in filler and removes none"

# bounds of the ECO, from the netlist patch and the trial route. nets_rerouted counts every net
# whose wiring differs from the start, the patch's three new nets too
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7

# the ECO'd partition, shared by the four copies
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
lef = "build/eco1/sampler_partition/sampler_partition.lef"
gds = "build/eco1/sampler_partition/6_final.gds"
lib = { slow = "build/eco1/sampler_partition/sampler_partition_slow.lib", fast = "build/eco1/sampler_partition/sampler_partition_fast.lib", typical = "build/eco1/sampler_partition/sampler_partition_typical.lib" }
report = "build/signoff/sampler_partition_eco1/report.json"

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
reason = "request and acknowledge toggles and the two domains' ready flags cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.req_addr", "u_register_port.req_wdata", "u_register_port.req_we", "u_register_file.ack_rdata"]
reason = "address, write data and read data are held while the toggle that qualifies them crosses"
