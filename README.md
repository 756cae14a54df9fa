# Bohorok-TEX

Bohorok-TEX is the virtual shadow-map sampler of one shader core's texture unit. It accepts one
128-bit percentage-closer lookup a cycle, expands it into the four taps of its bilinear footprint,
translates each tap through a two-level virtual page table with clip-level fallback, reads the
depth texels from a texel cache and returns a 16-bit visibility. It is built in ASAP7 at 1.125 GHz
(888.9 ps) as a top level, `bohorok_tex`, holding a spine and four copies of the hardened partition
`sampler_partition`, with 25 SRAM macros. Release 1.2 is release 1.1 with ECO 1, which takes
denormal depths as zero in the depth compare and sets the identifier `ID` to 0x4254_5802.

![the top with its four partitions](doc/images/bohorok_tex_eco1_layout.png)
![the partition with the ECO's cell marked](doc/images/sampler_partition_eco1_routed.png)

Above, the ECO'd top of run 040 (232.47 by 353.16 um), drawn from its merged GDS by
`make eco1-pictures` (`scripts/gds_picture.py`, active layer, M3 and M4): the four copies of
`sampler_partition` with their own layout, the spine between them, and the SRAMs, which have no
layout of their own, white. Below, the ECO'd partition of run 040 with its wires; the label marks
the ECO's one cell, which a close view shows in `doc/images/sampler_partition_eco1_detail.png`
with its nets (the top's three cells in `doc/images/bohorok_tex_eco1_detail.png`).

## Targets and results

**Release 1.2 is not yet released: its one clean `make signoff` has not completed.** ECO 1 is
signed off on run 041's build. That `make signoff` ran from an empty build in a fresh clone at
bab44f7 and passed release 1.1's part in full, both levels again SIGNOFF PASS with every own
check and with databases equal to run 038's, and then stopped at the ECO's GDS stream (a missing
log folder, `runs/041-release-1.2-attempt.rst`). With that fixed (4073f02), the ECO part of the
recipe ran on the same build and passed at both ECO configurations with every own check. A new
`make signoff` from an empty build (run 042, at 10 threads) was started at 4073f02: its top came
out different from runs 038 and 041 from the top's global route on and misses setup by 3.2 ps
(`runs/042-release-1.2-thread-count.rst`), so the release run must use 6 or 12 threads.
`signoff run --release` has not been run for release 1.2. Release 1.1
(598ab49) stays the signed-off release. The figures below are the ECO'd design's, from run 041's
build; release 1.1's are the same wherever the ECO does not change them.

| target | limit | measured (run 041's build, ECO 1) | source |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS at every configuration | on run 041's build: `sampler_partition` and `bohorok_tex` PASS (29 and 30 checks) in `make signoff`; `sampler_partition_eco1` and `bohorok_tex_eco1` PASS (30 and 31 checks, `record` included) with the ECO part run again after the fix; no `--release` run yet | `signoff` |
| power at the workload (TT), partition | at most 24.0 mW (goal) | 19.49 mW (estimate: kit SRAM views), as release 1.1 | `signoff` |
| power at the workload (TT), top with its four copies | at most 105.0 mW (goal) | 86.98 mW (estimate: kit SRAM views), as release 1.1 | `signoff` |
| sustained lookups a cycle (`lookups_per_cycle`) | at least 0.99 | 0.992, as release 1.1 | bench `test=workload` in sign-off |
| hit latency (`hit_latency_cycles`) | at most 22 cycles | 19 | bench `test=latency` in sign-off |
| partition setup / hold at SS, FF (sign-off, extracted) | 0 ps | +8.3 ps / +16.4 ps SS, +4.3 ps FF | `signoff` |
| top setup / hold (sign-off, partitions by their views) | 0 ps | +8.8 ps (`l2_req_ready` to the enable of the miss arbiter's output clock gate) / +16.5 ps SS, +4.2 ps FF | `signoff` |
| flat setup / hold across both levels, `func` | 0 ps | +8.3 ps (the partition's own worst path, in `u_part_sw`) / +16.5 ps SS, +4.2 ps FF; out of a copy at least +68.9 ps | `make flat-timing` |
| flat setup / hold, `shift` | 0 ps | +1,030.3 ps / +16.5 ps SS, +4.2 ps FF | `make flat-timing` |
| worst slew at SS | at most 320 ps | 303.4 ps partition, 258.4 ps top | `signoff` |
| clock slew at TT | at most 60 ps | 44.9 ps partition, 33.1 ps top | `signoff` |
| insertion delay to any flop or SRAM clock pin, flat | at most 595 ps | 540.5 ps | `make flat-timing` |
| clock skew across both levels, flat | at most 100 ps | 81.1 ps (spine mean 492.9 ps, copies' means 503.4 to 508.8 ps) | `make flat-timing` |
| partition clock latency (from its pin, SS) | 240 to 300 ps, at most 60 ps apart | 249.3 ps mean at the port registers, within 22.4 ps (sign-off) | `signoff` |
| partition port budgets | each copy's flat need within its budget | every pin group within; closest `ptw_rsp_data` of `u_part_ne`, 409.5 ps against 430 ps | `make port-budgets` |
| static IR drop, both levels added | at most 3% | partition 0.32% + top 0.74% = 1.06% | `signoff`, `make check-targets` |
| partition utilization, 1:2 | 54% (52 to 56%) | 55.5%, 86.78 x 171.45 um | `make check-targets` |
| channels between partitions | at most 12 um | 8.07 um | `make check-targets` |
| SLVT share | at most 32% | 22.6% partition, 21.6% top | `make check-targets` |
| hold buffers | under 10% of cell area | 8.91% partition, 6.40% top, 8.53% flat | `make check-targets` |
| pin edges and written pin order | every pin on the spine side; the order in `doc/pin_order.rst` | 521 of 521 partition pins on the spine edge; 597 top pins at the foot, 0 moved | `make check-targets` |
| DRC and LVS | no marker outside the stock classes; clean LVS | both levels pass | `signoff` |
| scan shift through every chain | every chain | 4 partition chains of 1,417 flops (inverted); the top's chains of 26,154 flops in all | `make scan-sim` |
| no control output unknown after reset (four-state) | none | none at either level | `make fourstate-sim` |
| hand-off views read back | the top times on the partition's views | as sign-off: setup +8.8 ps, hold +16.5 ps at SS and +4.2 ps at FF | `make view-readback` |
| mutants caught (top / partition draw) | 85% of 30, 70% of 20 in control | 30 of 30 / 30 of 30, control 20 of 20 at both | `signoff` |

ECO 1 against release 1.1 (run 041's build; bounds from the specification, section ECO 1, set before
the ECO ran, except the top's net bound, see below):

| ECO figure | partition: bound / measured | top: bound / measured | source |
|---|---|---|---|
| cells added | 1 / 1 (an `INVx1`) | 3 / 3 (`NOR2x1`, `OA21x2`, `OR2x2`) | sign-off `frozen`, goals |
| cells removed | 2 / 2 (the both-zero `NOR3` and its `OR3` complement) | 0 / 0 | sign-off `frozen`, goals |
| cells moved | 0 / 0 | 0 / 0 | sign-off `frozen`, goals |
| nets rerouted | 5 / 5 | 7 / 7 | sign-off `frozen`, goals |
| [frozen] items | ports, pins, pin order, outline, clock tree, placement: unchanged | the same, and layers M8 and M9: unchanged | sign-off `frozen` |
| supply wiring against 1.1 | identical | identical | `make eco1-supply-wiring` |
| clock arrival at every sink (SS) | within 2 ps: 5,674 sinks, largest difference 0.006 ps | within 2 ps: 3,397 sinks, largest difference 0.082 ps | `make eco1-clock-arrivals` |
| route (run 040) | 4 nets, 0 violations, 29 s | 7 nets, 0 violations, 48 s | `flow/scripts/eco_route.tcl` |

The top's bound on nets rerouted was first 4, counting only the existing nets that the patch
changes. The first sign-off of the ECO (run 040) counted 7, because the figure counts the patch's
three new nets too, and no net outside the patch changed. The bound is now the patch's route
list of 7.

Power by group and by cell kind, from sign-off's instance report (`scripts/power_table.py`),
release 1.0.1 (run 033) against 1.1 (run 038). The SRAM rows rest on the kit's SRAM views, which
charge a fixed energy on every clock edge, and on the stated macro power, so they and the saving
are estimates.

| mW at the workload (TT) | partition 1.0.1 | partition 1.1 | top 1.0.1 | top 1.1 |
|---|---:|---:|---:|---:|
| total | 34.62 | 19.49 | 150.48 | 86.98 |
| macro group (SRAMs; at the top with the four copies) | 26.49 | 11.99 | 144.12 | 80.63 |
| clock group | 2.48 | 2.27 | 1.71 | 1.71 |
| sequential group | 3.68 | 3.30 | 1.41 | 1.41 |
| combinational group | 1.97 | 1.92 | 3.24 | 3.22 |
| leakage, in the above | 0.88 | 0.88 | 0.21 | 0.21 |
| SRAMs, internal power (clock pins 18.16 and 3.73 at the partition) | 18.20 | 3.78 | 3.03 | 0.06 |
| SRAMs, stated macro power | 7.40 | 7.40 | 2.50 | 2.50 |
| SRAMs, leakage | 0.77 | 0.77 | 0.13 | 0.13 |
| the four copies, at their own run | | | 138.47 | 77.95 |
| clock buffers and inverters | 2.44 | 2.21 | 1.70 | 1.70 |
| clock gates | 0.04 | 0.07 | 0.02 | 0.02 |
| flops | 3.68 | 3.30 | 1.41 | 1.41 |
| hold cells | 0.07 | 0.08 | 0.09 | 0.09 |
| repair buffers | 0.16 | 0.16 | 2.39 | 2.37 |
| other logic | 1.74 | 1.69 | 0.76 | 0.77 |

ECO 1 draws the same power as 1.1 (19.49 and 86.98 mW on run 041's build), since the workload
draws no denormal and the ECO adds four cells in all. Of the partition's 15.13 mW saving, 14.42 mW is the SRAM clock pins and 0.61 mW flops and clock
buffers behind the new fill-word and reply gates. Across the 60 units of a GPU that is 63.5 mW a
unit, about 3.8 W (estimate).

Size, against the plan's estimates of 25,000 cells a partition, 14,000 for the spine and 114,000
in all (as placed): synthesis gives 25,329 cells a partition and 15,588 for the top; placement
holds 26,181 standard cells a partition and 18,342 at the top, 123,066 in all; the routed
databases hold 31,306 a partition and 21,427 at the top, 146,651 in all, of which 4,085 a
partition and 2,089 at the top are hold cells (run 038, `make check-targets`). ECO 1 leaves a
partition at 31,305 routed cells and the top at 21,430 (run 041's build).

SRAM timing rests on typical-only views with a 10% derate, and SRAM power on those views and the
stated figures, so the timing and power figures are estimates.

## Releases

| release | commit | signed off on | result |
|---|---|---|---|
| 1.0 | f9eedc6 | run 031's build only | `make signoff` at f72c2ff, whose flow f9eedc6 keeps, passed at both levels on this machine in 1 h 59 min (run 031). A second `make signoff` at f9eedc6, from a fresh clone on another machine of the same kind at the same 6 threads, took 5 h 34 min and failed at the top: setup -3.0 ps at SS on `l2_fill_valid` to `u_fill_return/u_in_gate/u_icg/ENA` (flat timing the same), and a slew of 333.9 ps at `u_result_collector/_3325_/Y` against 320 ps. The partition's figures were equal to run 031's. |
| 1.0.1 | 171362e | runs 033 and 034, each from an empty build | both `make signoff` runs pass at both levels, with every own check, in 1 h 55 min each side by side (6 threads each) on this machine; `signoff run --release` passes at both levels on run 033's build |
| 1.1 | 598ab49 (tag `release-1.1`), which records run 038 | run 038, from an empty build | `make signoff` from an empty build in 2 h 10 min at 6 threads: every check at both levels and every own check pass except `record`, which held release 1.0.1's power; `--record` and then `--release` pass at both levels on that build. The run started at 96d412b, and the checkout moved to 5fbada4 during the top's routing, which changes only the scan simulation's cell models and the specification; no flow stage reads either. `make signoff` was not run again at the release commit after the figures were recorded |
| 1.2 | not yet released | run 041's build (attempt); run 042 (10 threads) stopped, its top failed slack | `make signoff NUM_CORES=12` from an empty build at bab44f7 passed release 1.1's part in 1 h 15 min and stopped at the ECO's GDS stream; with the fix (4073f02) the ECO part passed on that build at both ECO configurations with every own check; a clean run and `--release` remain |

Release 1.1 changes the RTL after freeze for power: each SRAM wrapper gates its macro's clock
(specification, sections Clocks and Memories), and the partition's fill word and page-table
reply are clocked only with their valid. The flow places each memory's gate by its clock pin and
sizes it up, the slow partition view is written with the clock slew that the top delivers, and
the ECO repairs clock slew too (specification, section Timing closure).

Release 1.2 is release 1.1 with ECO 1, made on release 1.1's routed databases, whose RTL,
scripts and make rules stay as released (specification, section ECO 1). The ECO's RTL and test
changes are one patch, `eco/eco1.patch`, which `make` applies to a copy. The layout patch is an
inverter in place of two gates in the partition's compare and three gates in the top's register
file, routed with every other net held as fixed wiring (run 039 proved the route on release 1.1's
partition, where a plain incremental route stopped with DRT-1231).

## Open items

- The top's global route stage gives a different database at 10 threads than at 6 and 12, which
  agree (run 042); that top misses setup by 3.2 ps at SS, and its ECO stage read +0.5 ps where the
  final stage reads -3.2 ps. Neither is traced. `make signoff` is run at 6 threads (the default)
  or 12.

- The top bench's memory clock check, which now kills top mutant 17 (release 1.1's survivor), opens
  its window six clock periods after the core reset for every macro, the page table's reset path;
  the spine's memory and the texel cache close their gates after 3 and 5, so a gate of theirs that
  stayed open a little too long would not be seen. The top bench never raises `scan_en`, so the
  shift exception is covered only by the unit bench `sram_clock`. The check's package is repeated
  in the four memory models, and the copies must stay equal.
- The clock arrival check of the ECO compares late rising arrivals at SS only, and its 2 ps bound
  sees only 6 of the partition's 82 `BUFx12` tree buffers resized one size down.
- The held-net route does not apply the corner spacing rules against held wiring; the stage reads
  the result back with the router's check over the new wiring and routes a named neighbour again.
  Held clock nets are held to the LEF's spacing, not their non-default rule, as sign-off holds them.
- Each level's mutant draw holds one `fp32_compare` mutant and none on the narrowed line; the
  directed tests are seen to fail on release 1.1's RTL (`make eco1-bench-fails-on-1.1`).
- Power steps beyond the SRAMs and the fill and reply registers were weighed on the baseline
  (run 035) and not taken: the clock tree (2.21 mW a partition) is the largest part left after
  the SRAMs' stated power, while hold cells (0.08 mW) and cell leakage (about 0.1 mW) leave
  nothing to gain, and the lookup register is loaded in almost every cycle of the workload.
- The command whose result parted on another machine in release 1.0 is not named. A plain repeat
  and seven variations of the routing stages on this machine gave equal results (run 032), and
  that machine's databases are not available here.
- The threshold-voltage swap by `repair_timing` after the top's last fresh global route stopped
  with EST-0104 once it had an endpoint to repair. The cause is not traced, and the step stays
  removed; the ECO repairs those endpoints on the routed database.
- Partition mutant 20 (the page-table credit stuck at 1) is killed only by the partition's own
  bench, which counts as an extra bench and not at a release.
- The top's ECO ends short of its 8 ps setup target where no swap reaches it (run 037: +6.2 ps);
  in run 038 it reached +9.8 ps in the flow.
- The flow times hold on port paths at FF from the register that sign-off picks at SS, so it can
  read a few ps lower than sign-off.
- The top's own Liberty views are not read back in a chip-level session. The SPEF is one
  extraction for all corners.

Closed in release 1.2: top mutant 17 of release 1.1, bank 0's SRAM clock gate in `u_part_se`
held open through its reset, survived the locked testbench. The memory models now fail on a clock
edge without `ce` outside reset and shift in every top run, which catches it (`test=latency`), and
its pending row is removed.

Closed in release 1.1: flat setup on paths out of a copy read 5.9 ps below the view-based figure,
because the slow partition view saw an ideal clock edge. It is now written with the 20 ps of slew
that the top delivers (specification, section Partition views and flat timing), and in run 038
flat setup (+8.3 ps) is at or above the ECO's margin.

## Using the repository

Tools needed on the machine: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD
and `sta`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, and the sign-off
command `signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off. `rumur` (Debian package) is needed for
`make model` only.

| command | what it does |
|---|---|
| `bash .ci/run` (`make ci`) | the test command: the unit benches, lock, design, bench, coverage and mutants at both levels, the partition through global placement with its failure checks, `signoff --early` at both levels, the floorplan check, and for ECO 1 the patched copy's unit benches, its directed tests failing on release 1.1's RTL, design, bench, coverage and mutants and `--early` at both ECO configurations |
| `make signoff` | both levels from the netlists to GDS and the hand-off views, `signoff run` at each level, then the scan shift and four-state simulations, flat timing and the target checks; then ECO 1 on those databases, `signoff run` at both ECO configurations and `make eco1-checks`; it takes hours and runs outside CI |
| `make eco1` | ECO 1 at both levels under `build/eco1`: netlist patch, route of the patched nets alone, timing repair, final database, GDS and views |
| `make eco1-views` | the ECO'd design's hand-off views in `build/eco1/views` |
| `make eco1-sources`, `make eco1-unit-tests`, `make eco1-synth` | the patched copy of the sources, its unit benches, its synthesis with the release's settings |
| `make eco1-bench-fails-on-1.1` | the ECO's directed tests on release 1.1's RTL, which must fail |
| `make eco1-checks` | supply wiring and clock arrivals against release 1.1, then scan shift, four-state, flat timing, port budgets, view read-back and the target checks of the ECO'd design |
| `make eco1-checks-fail-once` | the supply wiring and clock arrival checks on release 1.1's partition, against itself and with a strap cut and a clock buffer resized |
| `make eco1-pictures` | the ECO'd design's layout pictures, its cells marked |
| `make port-budgets` | each copy's flat need through its partition pins against the port budgets |
| `make gds-partition`, `make abstract-partition` | partition: synthesis, floorplan, grid, scan swap, placement, clock tree, global and detailed route, final database with SPEF and netlists, GDS, and the LEF with one Liberty view per corner |
| `make gds-top`, `make abstract-top` | top: the same stages on the partition's views, with the partition's GDS merged in |
| `make eco-partition`, `make eco-top` | repair of the last violations on the routed database, a stage of its own |
| `make views` | every level's GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode in `build/views` |
| `make view-readback` | the top's views timed on the partition's Liberty views in fresh `sta` sessions, SS and FF, both modes |
| `make scan-sim` | shifts a random pattern through every scan chain of both levels' final netlists |
| `make fourstate-sim` | four-state Icarus run of both synthesized netlists: no control output unknown after reset |
| `make flat-timing` | both final netlists linked, each copy's SPEF read at its instance, setup and hold in both modes |
| `make check-targets` | utilization, aspect, channels, pin edges and order, SLVT share, hold-buffer area, the summed IR drop, and the size as placed and as routed |
| `make power-estimate` | power at the workload (TT) of a placed or built database, from an RTL run of the testbench, to judge changes before routing |
| `scripts/power_table.py BUILD` | sign-off's power by group, cell kind and unit at both levels, each sum checked against sign-off's total |
| `make pin-order` | writes the top's pin order into `doc/pin_order.rst` from the placed top |
| `make unit-tests` | the unit benches of tests/units |
| `make pictures` | the layout pictures in `doc/images` |
| `make model` | the two Murphi models (outside CI, under five minutes each) |

`build/` holds every result and is rebuilt from the committed files; a stage reruns when the
content of its inputs changes. The documents are in `doc/`: the specification, the interface,
the review table and the protocol models.
