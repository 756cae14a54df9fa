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

Figures name the run that produced them (`runs/`, table `runs/runs.csv`, sign-off figures in
`runs/signoff.csv`). **The design is not signed off.** The partition of run 022 passes every
sign-off check but the clock slew at TT on one leaf of bank 1's fill queue (128.4 ps against
60 ps) and the record of its figures. The top of run 023, built on that partition with the new
grid, tree and scan stitching, ends at -52.1 ps of setup after extraction and has not been run
through sign-off as a whole; its preview passed equiv, rtl, LVS and DRC. Open items with figures
are in `signoff/pending`. The table below still holds the figures of runs 017 to 019 where no
later run replaces them; runs 021 to 025 give the newer ones.

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups a cycle (`lookups_per_cycle`) | at least 0.99 | 0.992 | bench `test=workload` (run 018) |
| hit latency (`hit_latency_cycles`) | at most 22 cycles | 19 | bench `test=latency` (run 018) |
| partition setup at SS, OCV, uncertainty, extracted | 0 ps | -15.2 ps on 2 `res_data` outputs against the derived 590 ps budget; +30.8 ps elsewhere | run 018 |
| partition hold at SS and FF | 0 ps | +16.0 ps, +1.5 ps | run 018 |
| top setup / hold at FF (sign-off, partitions by their views) | 0 ps | -3.6 ps (2 endpoints) / -1.7 ps (4 endpoints) | run 019 |
| flat setup / hold across both levels | 0 ps | -9.5 ps (register port) / -21.6 ps at SS, -11.9 ps at FF (`l2_fill_data` port registers) | run 019, `make flat-timing` |
| insertion delay to any flop or SRAM clock pin, flat | at most 595 ps | 530.4 ps | run 019, `make flat-timing` |
| clock skew across both levels, flat | at most 100 ps | 115.5 ps (spine mean 500.4 ps, partitions' 448.1 to 474.2 ps) | run 019, `make flat-timing` |
| partition clock latency budget (from its pin) | all four copies | 228.3 to 304.9 ps, mean 261.6 ps | run 017 |
| static IR drop, both levels added | at most 3% | partition 0.49% + top 4.85% (VDD) = 5.34% | runs 018, 019, `make check-targets` |
| partition utilization (cells, taps, macros over the core), 1:2 | 54% | 55.3%, 86.78 x 171.45 um | run 017, `make check-targets` |
| channels between partitions | at most 12 um | 8.07 um | run 019 |
| SLVT share | at most 32% | 21.7% partition, 20.8% top | `make check-targets` |
| hold buffers | under 10% of cell area | 7.95% partition, 6.75% top | `make check-targets` |
| pin edges and written pin order | every pin on the spine side; the order in `doc/pin_order.rst` | 521 of 521 partition pins on the spine edge; 597 top pins at the foot in the written order | `make check-targets` |
| DRC and LVS | no marker outside the stock rules; clean LVS | partition clean; top LVS clean, DRC 19,127 V6 spacing and 300 M6 width markers in the grid's via stacks | runs 018, 019 |
| scan shift through every chain | every chain | 4 partition chains of 1,417 flops, 9 top chains (8 of 3,258, 1 of 90) pass | `make scan-sim` |
| no control output unknown after reset (four-state) | none | none at either level | `make fourstate-sim` |
| mutants caught (top draw / partition draw) | 26 of 30, 14 of 20 in control | 27 of 30 and 20 of 20 / 26 of 30 and 18 of 20 | `signoff --only mutants` |

SRAM timing rests on typical-only views with a 10% derate, and SRAM power on the stated figures, so
those figures are estimates. The partition's port budgets come from the top's clock tree stage with
estimated wires.

## Open items

- Top IR drop: 4.85% on VDD and 4.28% on VSS against 2%, with the partitions' current fed from the
  M9 pins through the M8 and M9 straps (21.6 um pitch) and stacks down to the partitions' M5 pins.
  The grid needs a denser M8 and M9 mesh over the partitions.
- Clock skew across both levels is 115.5 ps: the spine's registers sit at a mean of 500.4 ps and the
  partitions' at 448.1 to 474.2 ps, because the top's tree balances the spine against the
  partitions' clock-tree paths as written in their views.
- Top DRC: 19,127 V6 spacing markers and 300 M6 width markers in the grid's via stacks from M5 to
  M8, which need `add_pdn_connect -cut_pitch` in the top's grid script.
- Small setup and hold misses at the top and in flat timing, a slew miss in the result collector,
  and the `res_data` budget miss of the partition (see `signoff/pending`). The ECO stage stops at its
  incremental global route on both levels and is left out of the chain.
- Flat timing counts the top's port budgets from the mean over both levels' registers, which lies
  35 ps before the spine's own, so its input hold figures are 15 to 20 ps worse than sign-off's.
- Mutants survive in four places: the regroup buffer's issue order
  among pages (left free by the specification), a fill word held long in a bank queue, the LRU and
  fresh bits between a fill's completion and its first hit, and the page-table request credit.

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
