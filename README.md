# Bohorok-TEX

Bohorok-TEX is the virtual shadow-map sampler of one shader core's texture unit. It accepts one
128-bit percentage-closer lookup a cycle, expands it into the four taps of its bilinear footprint,
translates each tap through a two-level virtual page table with clip-level fallback, reads the
depth texels from a texel cache and returns a 16-bit visibility. It is built in ASAP7 at 1.125 GHz
(888.9 ps) as a top level, `bohorok_tex`, holding a spine and four copies of the hardened partition
`sampler_partition`, with 25 SRAM macros.

![routed partition](doc/images/sampler_partition_routed.png)

The routed partition of run 017 (86.78 by 171.45 um), made by `make pictures`: the pin edge faces
the spine on the west, and the macros stand against the east edge with the tag SRAM at the south,
the four data banks as a 2 by 2 block around a channel without rows, and the page-table SRAM at the
north.

## Targets and results

Figures name the run that produced them (`runs/`, table `runs/runs.csv`). The design is not signed
off: no level has a clock tree or routing yet, and `signoff` has judged only the checks listed.

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups a cycle (`FIGURE lookups_per_cycle`) | at least 0.99 | 0.992 | bench `test=workload`, e90397e (run 005) |
| hit latency (`FIGURE hit_latency_cycles`) | at most 22 cycles | 19 | bench `test=latency`, e90397e |
| partition cells | about 25,000 (`REGROUP_DEPTH` 8 to 24) | 25,248 at depth 15 | run 005 |
| spine cells | about 14,000 | 15,590 after synthesis, 16,625 placed | run 007 |
| partition outline at 54% (cells and macros over the core), 1:2 | about 80 x 160 um | 86.78 x 171.45 um (derived, see the specification) | run 006 |
| top outline | about 216 x 328 um | 216.0 x 353.16 um | run 007 |
| partition placed setup slack at SS, OCV, uncertainty | no worse than -44 ps | +71.1 ps | run 006 |
| top placed setup slack at SS | no worse than -44 ps | +4.97 ps | run 007 |
| SLVT share | at most 32% | 27.5% partition, 27.6% top | runs 006, 007 |
| channels between partitions | at most 12 um | 8.1 um | run 007 |
| partition clock insertion from its pin at SS | at most 330 ps | 237.5 to 287.2 ps (estimated wires) | run 008 |
| partition hold buffers | under 10% of cell area | 7.0% | run 008 |
| insertion and skew across both levels, IR drop | 595 ps, 100 ps, 3% | not measured (no top clock tree, no routing) | |
| mutants caught (top draw / partition draw) | 26 of 30, 14 of 20 in control | 27 of 30 and 20 of 20 / 26 of 30 and 18 of 20 | `signoff --only mutants` |
| sign-off | SIGNOFF PASS at both levels | lock, design and bench pass at both levels; mutants pass at both levels; the rest not run | `make ci` |

Slack figures are at placement with estimated parasitics and ideal clocks, and the SRAM timing
rests on typical-only views with a 10% derate, so they are estimates.

## Open items

- The partition has a first clock tree (run 008, estimated parasitics); the top's tree, routing,
  GDS, the hand-off views and the whole `signoff run` at both levels are not done; flat timing, the scan shift simulation, the four-state simulation and the target scripts
  for insertion, skew, IR drop and hold-buffer area are not written yet.
- Coverage is not run yet (`signoff/pending`). Mutants pass at both levels, but some survive:
  three change only the order in which the regroup buffer issues stored taps on different pages,
  which the specification leaves free; one needs a fill word held in its bank queue longer than
  any stream of the bench makes; two act only in the few cycles between a fill's completion and
  the first hit on the filled way (LRU and fresh-way bits); one (the page-table request credit
  held at 1) cannot change an output, since only one page-table miss is outstanding.
- The outlines came out larger than the plan's (86.78 x 171.45 um against about 80 x 160 um for the
  partition, 216.0 x 353.16 um for the top) because the partition has 5,668 flops; the spine is
  40.28 um wide, set by its 597 pins on M5 and M7, against the plan's 56 um.
- The margin on `lookups_per_cycle` is small (0.992 against 0.99).

## Using the repository

Tools needed on the machine: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator 5, and the sign-off command `signoff`, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. `rumur` (Debian package) is needed for
`make model` only.

| command | what it does |
|---|---|
| `bash .ci/run` (`make ci`) | the test command: the unit benches, lock, design, bench, coverage and mutants at both levels, the partition through global placement with its failure checks, `signoff --early` at both levels, and the floorplan check |
| `make signoff` | both levels from the netlists to GDS and the hand-off views, `signoff run` at each level, then the scan shift and four-state simulations, flat timing and the target checks; it takes hours and runs outside CI |
| `make gds-partition`, `make abstract-partition` | partition: synthesis, floorplan, grid, scan swap, placement, clock tree, global and detailed route, final database with SPEF and netlists, GDS, and the LEF with one Liberty view per corner |
| `make gds-top`, `make abstract-top` | top: the same stages on the partition's views, with the partition's GDS merged in |
| `make eco-partition`, `make eco-top` | repair of the last violations on the routed database, a stage of its own |
| `make views` | every level's GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/views` |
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
