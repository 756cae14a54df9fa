# Bohorok-TEX

Bohorok-TEX is the virtual shadow-map sampler of one shader core's texture unit. It accepts one
128-bit percentage-closer lookup a cycle, expands it into the four taps of its bilinear footprint,
translates each tap through a two-level virtual page table with clip-level fallback, reads the
depth texels from a texel cache and returns a 16-bit visibility. It is built in ASAP7 at 1.125 GHz
(888.9 ps) as a top level, `bohorok_tex`, holding a spine and four copies of the hardened partition
`sampler_partition`, with 25 SRAM macros.

![the top with its four partitions](doc/images/bohorok_tex_layout.png)

The top of run 028 (232.47 by 353.16 um), drawn from its merged GDS by `make pictures`
(`scripts/gds_picture.py`, active layer, M3 and M4): the four copies of `sampler_partition` with
their own layout, the spine between them, and the SRAMs, which have no layout of their own, white.
The routed partition alone is in `doc/images/sampler_partition_routed.png`.

## Targets and results

**The design is not signed off.** `make signoff` (run 028) gives `SIGNOFF PASS sampler_partition`
and `SIGNOFF OPEN bohorok_tex`: at the top every check passes but setup at SS, which misses by
12.7 ps on three registers of the L2 miss arbiter behind the `l2_req_ready` input, and stays in
`signoff/pending`. Flat timing meets hold in both modes and misses setup by the same 12.7 ps;
`make check-targets` misses one target (partition hold buffers, 10.28% of cell area against 10%).

Every figure below comes from run 028: `make signoff` on an empty build folder at c2beb37 to
ca05b98 (its top's global route changed twice while its partition ran), and the same
build's `make signoff` again at 31873eb, which redid the top's final stage and everything after
it once the top's scan-out nets were renamed (`runs/028-make-signoff.rst`). Sign-off figures are
in `runs/signoff.csv`, recorded with `--record`.

| target | limit | measured (run 028) | source |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS at both levels | partition PASS; top OPEN (setup) | `make signoff` |
| sustained lookups a cycle (`lookups_per_cycle`) | at least 0.99 | 0.992 | bench `test=workload` in sign-off |
| hit latency (`hit_latency_cycles`) | at most 22 cycles | 19 | bench `test=latency` in sign-off |
| partition setup / hold at SS, FF (sign-off, extracted) | 0 ps | +1.3 ps (`res_data[1]` output) / +20.0 ps SS, +3.2 ps FF | `signoff` |
| top setup / hold (sign-off, partitions by their views) | 0 ps | **-12.7 ps** (3 endpoints, `l2_req_ready` to `u_l2_miss_arbiter/count[6]`) / +19.6 ps SS, +5.0 ps FF | `signoff` |
| flat setup / hold across both levels, `func` | 0 ps | **-12.7 ps** (the same path) / +19.6 ps SS, +5.0 ps FF | `make flat-timing` |
| flat setup / hold, `shift` | 0 ps | +1,529.0 ps / +19.6 ps SS, +5.0 ps FF | `make flat-timing` |
| insertion delay to any flop or SRAM clock pin, flat | at most 595 ps | 509.0 ps | `make flat-timing` |
| clock skew across both levels, flat | at most 100 ps | 56.1 ps (spine mean 483.1 ps, copies' means 472.3 to 480.9 ps) | `make flat-timing` |
| partition clock latency (from its pin, SS) | 240 to 300 ps, at most 60 ps apart | 246.7 ps mean at the port registers (sign-off); flat per copy in the specification | `signoff`, `make flat-timing` |
| clock slew at TT | at most 60 ps | 41.9 ps partition, 49.7 ps top | `signoff` |
| static IR drop, both levels added | at most 3% | partition 0.49% + top 0.99% (VDD) = 1.48% | `signoff`, `make check-targets` |
| power at the workload (TT) | stated | 34.72 mW a partition, 151.1 mW the top with its four copies (estimate: typical-only SRAM models) | `signoff` |
| partition utilization, 1:2 | 54% (52 to 56%) | 55.7%, 86.78 x 171.45 um | `make check-targets` |
| channels between partitions | at most 12 um | 8.07 um | `make check-targets` |
| SLVT share | at most 32% | 20.9% partition, 20.6% top | `make check-targets` |
| hold buffers | under 10% of cell area | **10.28% partition**, 6.97% top | `make check-targets` |
| pin edges and written pin order | every pin on the spine side; the order in `doc/pin_order.rst` | 521 of 521 partition pins on the spine edge; 597 top pins at the foot, 0 moved | `make check-targets` |
| DRC and LVS | no marker outside the stock classes; clean LVS | both levels pass | `signoff` |
| scan shift through every chain | every chain | 4 partition chains of 1,417 flops (inverted); 8 top chains of 3,258 and one of 90 (true) | `make scan-sim` |
| no control output unknown after reset (four-state) | none | none at either level | `make fourstate-sim` |
| mutants caught (top / partition draw) | see limits | 29 of 30 / 29 of 30 | `signoff` |
| hand-off views read back | the top times on the partition's views | func: setup -12.7 ps, hold +19.6 ps at SS, +5.0 ps at FF, as sign-off; shift: hold +35.7 ps at SS and +10.9 ps at FF, against sign-off's +19.6 and +5.0 ps (the difference is not explained) | `make view-readback` |

Size, against the plan's estimates of 25,000 cells a partition, 14,000 for the spine and 114,000
in all: synthesis gives 25,137 cells a partition and 15,585 for the top, 116,133 in all; the
routed databases hold 33,585 standard cells a partition and 22,539 at the top, 156,879 in all, of
which 6,632 a partition and 3,209 at the top are hold buffers (run 028, `make check-targets`).

SRAM timing rests on typical-only views with a 10% derate, and SRAM power on the stated figures, so
the timing and power figures are estimates.

## Release 1.0

Release 1.0 is the commit that lands this README; its flow and sign-off configuration are those
that run 028 ran (31873eb, with the recorded figures of 4d59732). It is not a signed-off release.
`signoff run --release` on run 028's build gives `SIGNOFF PASS sampler_partition`; at the top it
gives `SIGNOFF FAIL bohorok_tex: 29 passed; failed: slack` (under `--release` the pending setup
row counts as a failure). Closed in it: the partition (SIGNOFF PASS),
the top's IR drop, DRC, clock skew across levels, slew, equivalence and levels; open: the top's
setup at SS (-12.7 ps) and the partition's hold-buffer share (10.28%).

## Open items

- Top setup at SS: -12.7 ps on three registers of the L2 miss arbiter behind `l2_req_ready`,
  whose clock arrives about 40 ps before the spine's mean. A trial on run 028's database
  (`runs/029-top-useful-skew-trial.rst`) shows that two clock buffers swapped to RVT would leave
  it about +9 ps, with hold held; no stage makes that swap yet.
- Partition port budget: the `fill_*` inputs of the two north copies need 390.5 and 392.5 ps
  outside the partition in flat timing, against the 380 ps budget (the partition's inner slack
  still meets setup flat); the budget is to rise to 420 ps with the partition closed against it.
- Partition hold buffers: 10.28% of cell area against 10%, added by the hold repair at the tree
  and at global route (15 ps margin).
- Mutants: the page-table request credit (partition, no output change) and the bank queue's
  pending bit (top, shown to change no port output) survive.
- `flow/scripts/global_route.tcl` still says in a comment that the top's incremental session
  completes; the top's stage runs it through `global_route_top.tcl`, which replaces that
  session, and whose comment gives the run that failed.

## Using the repository

Tools needed on the machine: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD
and `sta`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, and the sign-off
command `signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off. `rumur` (Debian package) is needed for
`make model` only.

| command | what it does |
|---|---|
| `bash .ci/run` (`make ci`) | the test command: the unit benches, lock, design, bench, coverage and mutants at both levels, the partition through global placement with its failure checks, `signoff --early` at both levels, and the floorplan check |
| `make signoff` | both levels from the netlists to GDS and the hand-off views, `signoff run` at each level, then the scan shift and four-state simulations, flat timing and the target checks; it takes hours and runs outside CI |
| `make gds-partition`, `make abstract-partition` | partition: synthesis, floorplan, grid, scan swap, placement, clock tree, global and detailed route, final database with SPEF and netlists, GDS, and the LEF with one Liberty view per corner |
| `make gds-top`, `make abstract-top` | top: the same stages on the partition's views, with the partition's GDS merged in |
| `make eco-partition`, `make eco-top` | repair of the last violations on the routed database, a stage of its own |
| `make views` | every level's GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode in `build/views` |
| `make view-readback` | the top's views timed on the partition's Liberty views in fresh `sta` sessions, SS and FF, both modes |
| `make scan-sim` | shifts a random pattern through every scan chain of both levels' final netlists |
| `make fourstate-sim` | four-state Icarus run of both synthesized netlists: no control output unknown after reset |
| `make flat-timing` | both final netlists linked, each copy's SPEF read at its instance, setup and hold in both modes |
| `make check-targets` | utilization, aspect, channels, pin edges and order, SLVT share, hold-buffer area and the summed IR drop |
| `make pin-order` | writes the top's pin order into `doc/pin_order.rst` from the placed top |
| `make unit-tests` | the unit benches of tests/units |
| `make pictures` | the layout pictures in `doc/images` |
| `make model` | the two Murphi models (outside CI, under five minutes each) |

`build/` holds every result and is rebuilt from the committed files; a stage reruns when the
content of its inputs changes. The documents are in `doc/`: the specification, the interface,
the review table and the protocol models.
