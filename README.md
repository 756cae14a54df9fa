# Bohorok-TEX

Bohorok-TEX is the virtual shadow-map sampler of one shader core's texture unit. It accepts one
128-bit percentage-closer lookup a cycle, expands it into the four taps of its bilinear footprint,
translates each tap through a two-level virtual page table with clip-level fallback, reads the
depth texels from a texel cache and returns a 16-bit visibility. It is built in ASAP7 at 1.125 GHz
(888.9 ps) as a top level, `bohorok_tex`, holding a spine and four copies of the hardened partition
`sampler_partition`, with 25 SRAM macros. The RTL in this tree is release 1.1's with repairs of
its order rules: finished results, sector requests and line misses leave in rotating order, the
regroup buffer's preference for the last page has an age limit and every tap is stored as its
youngest entry, a filled line is kept until a tap reads it, and a register-port reset no longer
performs the last request again.

![the top with its four partitions](doc/images/bohorok_tex_layout.png)
![the partition](doc/images/sampler_partition_routed.png)

Above, the top of run 046 (232.47 by 353.16 um), drawn from its merged GDS by `make pictures`
(`scripts/gds_picture.py`, active layer, M3 and M4): the four copies of `sampler_partition` with
their own layout, the spine between them, and the SRAMs, which have no layout of their own, white.
Below, the partition of run 046 with its wires.

## Targets and results

`make signoff` at 9f4ab94 with the clock tree script of 6b30dca (run 046) gives SIGNOFF PASS
at both levels, and scan shift, four-state, flat timing in both modes, port budgets, the
partition clock latency budget, view read-back and the target checks pass. `signoff/pending` is
empty. The figures were then recorded from that build (`signoff run --record`), and
`signoff run --release` passes at the partition and at the top. Release 1.1 (598ab49) stays the
last release, since no release of the repaired RTL has been asked for.

| target | limit | measured (run 046) | source |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS at every configuration | `sampler_partition` PASS (29 checks), `bohorok_tex` PASS (30 checks), `record` included | `signoff` in `make signoff` |
| power at the workload (TT), partition | at most 24.0 mW (goal) | 19.49 mW (estimate: kit SRAM views) | `signoff` |
| power at the workload (TT), top with its four copies | at most 105.0 mW (goal) | 87.18 mW (estimate: kit SRAM views) | `signoff` |
| sustained lookups a cycle (`lookups_per_cycle`) at the bench's own draw (seed 0): `CONTROL` 15, 12,500 lookups in two warm regions that share the texel-cache sets of one line column and in copies of one moved on by a line width; fills after 30 to 46 cycles (specification, Figures, Sustained workload) | at least 0.99 | 0.9914 | bench `test=workload` in sign-off |
| the same over 32 draws (seeds 0 to 31) | none set | 0.9891 to 0.9925, median 0.9907, 8 below 0.99 (run 047) | `make workload-draws` |
| hit latency (`hit_latency_cycles`) | at most 22 cycles | 19 | bench `test=latency` in sign-off |
| partition setup / hold at SS, FF (sign-off, extracted) | 0 ps | +9.0 ps / +7.8 ps SS, +3.8 ps FF | `signoff` |
| top setup / hold (sign-off, partitions by their views) | 0 ps | +3.9 ps (`l2_req_ready` to the miss arbiter's count register) / +13.1 ps SS, +5.9 ps FF | `signoff` |
| flat setup / hold across both levels, `func` | 0 ps | +3.9 ps / +10.3 ps SS, +5.3 ps FF; out of a copy at least +70.4 ps (`res_valid` of `u_part_se`) | `make flat-timing` |
| flat setup / hold, `shift` | 0 ps | passes at SS and FF | `make flat-timing` |
| worst slew at SS | at most 320 ps | 304.4 ps partition, 244.1 ps top | `signoff` |
| clock slew at TT | at most 60 ps | 44.0 ps partition, 26.8 ps top | `signoff` |
| insertion delay to any flop or SRAM clock pin, flat | at most 595 ps | 522.5 ps | `make flat-timing` |
| clock skew across both levels, flat | at most 100 ps | 78.9 ps (spine mean 491.3 ps, copies' means 465.6 to 480.9 ps) | `make flat-timing` |
| partition clock latency (from its pin to every flop and SRAM clock pin, late at SS) | 240 to 300 ps, at most 60 ps apart | 245.8 to 295.4 ps, 49.6 ps apart (run 045: 250.1 to 301.0 ps, missed) | `make clock-budget` |
| partition port budgets | each copy's need within its budget | all 28 within; closest `rst_n` of `u_part_ne`, 249.0 ps against 260 ps | `make port-budgets` |
| static IR drop, both levels added | at most 3% | partition 0.38% + top 0.91% = 1.29% | `signoff`, `make check-targets` |
| partition utilization, 1:2 | 54% (52 to 56%) | 55.6%, 86.78 x 171.45 um | `make check-targets` |
| channels between partitions | at most 12 um | 8.07 um | `make check-targets` |
| SLVT share | at most 32% | 23.0% partition, 21.1% top | `make check-targets` |
| hold buffers | under 10% of cell area | 8.94% partition, 6.17% top, 8.52% flat | `make check-targets` |
| pin edges and written pin order | every pin on the spine side; the order in `doc/pin_order.rst` | 521 of 521 partition pins on the spine edge; 597 top pins at the foot, 0 moved | `make check-targets` |
| DRC and LVS | no marker outside the stock classes; clean LVS | both levels pass | `signoff` |
| scan shift through every chain | every chain | 5,684 scan flops a partition; 26,241 at the top | `make scan-sim` |
| no control output unknown after reset (four-state) | none | none at either level | `make fourstate-sim` |
| hand-off views read back | the top times on the partition's views, no negative slack | setup +3.9 ps, hold +13.1 ps at SS and +6.5 ps at FF | `make view-readback` |
| mutants caught (top / partition draw) | 85% of 30, 70% of 20 in control | 29 of 30 / 29 of 30 (survivors top 31 and partition 3, see the design review), control 20 of 20 at both | `signoff` |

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

Of release 1.1's 15.13 mW saving in the partition, 14.42 mW is the SRAM clock pins and 0.61 mW
flops and clock buffers behind the new fill-word and reply gates. The repaired RTL draws 19.49 mW
a partition and 87.18 mW at the top (run 046). Release 1.1's saving at the top is 63.5 mW a unit,
about 3.8 W across the 60 units of a GPU (estimate).

Size, against the plan's estimates of 25,000 cells a partition, 14,000 for the spine and 114,000
in all (as placed): synthesis gives 25,417 cells a partition and 15,728 for the top; placement
holds 26,262 standard cells a partition and 18,547 at the top, 123,595 in all; the routed
databases hold 31,414 a partition and 21,608 at the top, 147,264 in all, of which 4,111 a
partition and 2,052 at the top are hold cells (run 046, `make check-targets`).

SRAM timing rests on typical-only views with a 10% derate, and SRAM power on those views and the
stated figures, so the timing and power figures are estimates.

## Releases

| release | commit | signed off on | result |
|---|---|---|---|
| 1.0 | f9eedc6 | run 031's build only | `make signoff` at f72c2ff, whose flow f9eedc6 keeps, passed at both levels on this machine in 1 h 59 min (run 031). A second `make signoff` at f9eedc6, from a fresh clone on another machine of the same kind at the same 6 threads, took 5 h 34 min and failed at the top: setup -3.0 ps at SS on `l2_fill_valid` to `u_fill_return/u_in_gate/u_icg/ENA` (flat timing the same), and a slew of 333.9 ps at `u_result_collector/_3325_/Y` against 320 ps. The partition's figures were equal to run 031's. |
| 1.0.1 | 171362e | runs 033 and 034, each from an empty build | both `make signoff` runs pass at both levels, with every own check, in 1 h 55 min each side by side (6 threads each) on this machine; `signoff run --release` passes at both levels on run 033's build |
| 1.1 | 598ab49 (tag `release-1.1`), which records run 038 | run 038, from an empty build | `make signoff` from an empty build in 2 h 10 min at 6 threads: every check at both levels and every own check pass except `record`, which held release 1.0.1's power; `--record` and then `--release` pass at both levels on that build. The run started at 96d412b, and the checkout moved to 5fbada4 during the top's routing, which changes only the scan simulation's cell models and the specification; no flow stage reads either. `make signoff` was not run again at the release commit after the figures were recorded |
| 1.2 (ECO 1) | not released, deferred | run 041's build (attempt) | ECO 1 on release 1.1's databases passed at both ECO configurations on run 041's build; no clean run. Its patch and scripts run at 5463373 |
| repaired RTL | not released | run 046, at 9f4ab94 with the tree script of 6b30dca | both levels SIGNOFF PASS and every own check passes; figures recorded from that build, and `--release` passes at both levels. Run 045 (670d3ce, before reviews R23 and R24 were fixed) passed all but the clock latency budget |

Release 1.1 changes the RTL after freeze for power: each SRAM wrapper gates its macro's clock
(specification, sections Clocks and Memories), and the partition's fill word and page-table
reply are clocked only with their valid. The flow places each memory's gate by its clock pin and
sizes it up, the slow partition view is written with the clock slew that the top delivers, and
the ECO repairs clock slew too (specification, section Timing closure).

Release 1.2 was planned as release 1.1 with ECO 1 (denormal depths taken as zero, `ID`
0x4254_5802), made on release 1.1's routed databases (specification, section ECO 1). The
repaired RTL is laid out anew, so ECO 1 no longer applies to the tree's layout. Its patch
`eco/eco1.patch`, its netlist and route scripts (`flow/scripts/eco1_*.tcl`,
`flow/scripts/eco_route.tcl`), its own checks (`scripts/check_supply_wiring.tcl`,
`scripts/check_clock_arrivals.tcl`) and its sign-off configurations stay in the tree, outside
the build and CI; `make signoff` at 5463373 runs them on release 1.1's databases (runs 039 to
042).

The repaired RTL changes the order rules of release 1.1 (specification, sections Units, Texel
cache operation and Hazards): the depth filter releases finished results in rotating order, the
regroup buffer's preference for the last page gives way after 16 issues to the oldest eligible
tap on another page and every tap, one that comes back from the texel cache too, is stored as the
youngest entry, a fresh way of the texel cache is never a victim and a tap with no victim and no
busy miss register goes back eligible, line misses and sector requests leave in rotating order,
the sector request from a register of its own, and a register-port reset lowers the running flag
a period before it clears the request toggle. The top-level bench holds every lookup's wait to a
bound and has two runs that fail on release 1.1's RTL (`test=paced_results`,
`test=lone_misses,sector_misses`), and `test=caches` counts refetched lines, which fails on the
RTL of 560496b. The unit
bench `register_crossing` delays one crossing bit against the other, and the unit benches
`texel_path` (phase `returning_stream`) and `texel_cache` (scenario `fresh`) fail on the RTL
before 9f4ab94.

## Open items

- `lookups_per_cycle` meets 0.99 at the sign-off draw and at 24 of 32 draws, not at every draw
  (run 047: 0.9891 to 0.9925). The refetches of the line column that the workload's two regions
  share cost the difference; with the regions apart the same draws give 0.9928 to 0.9959.
  No depth from 14 to 16 meets 0.99 at every draw (16: 2 of 32 below).
- Review R23 is shown only by the unit bench `texel_path`; no top-level bench run shows a tap
  held by taps that come back at the ports.
- Mutant survivors of run 046's draws: partition 3 (the LRU bit written by a fill, equivalent
  under the new rules, so the write is redundant in the RTL) and top 31 (a fill-queue `pending`
  term that moves only a fill's completion time, which only a cycle-exact model could see).
- The partition clock latency budget passes with 4.6 ps to spare at the late end (run 046); the
  tree is balanced on placement parasitics, and the late end moved by 1.6 ps between runs 044
  and 045 of the same flow. The partition's hold at SS fell from +18.6 ps (run 045) to +7.8 ps,
  and the cause was not traced.
- The top's setup reads +8.0 ps after the ECO stage and +3.9 ps at the final stage (run 046);
  the gap between the two stages is not traced.
- The global route stage does not repeat exactly: runs 044 and 045 (same RTL, flow and 12
  threads, on a loaded machine) part after its first repair round (272,075 against 272,073
  vias), and at 10 threads the top differed from 6 and 12 (run 042). This may be the command that
  parted on another machine in release 1.0, which is not shown.
- The interface gives no single bound on a lookup's wait (design review R25); one lookup can need
  16 page-table fetches in turn, and that case is not a testbench run.
- The top bench's memory clock check opens its window six clock periods after the core reset
  for every macro; the spine's memory and the texel cache close their gates after 3 and 5. The
  top bench never raises `scan_en`, so the shift exception is covered only by the unit bench
  `sram_clock`. The check's package is repeated in the four memory models.
- Power steps beyond the SRAMs and the fill and reply registers were weighed on the baseline
  (run 035) and not taken: the clock tree (2.21 mW a partition) is the largest part left after
  the SRAMs' stated power.
- The threshold-voltage swap by `repair_timing` after the top's last fresh global route stopped
  with EST-0104 once it had an endpoint to repair. The cause is not traced, and the step stays
  removed; the ECO repairs those endpoints on the routed database.
- Partition mutant 20 (the page-table credit stuck at 1) is killed only by the partition's own
  bench, which counts as an extra bench and not at a release.
- The flow times hold on port paths at FF from the register that sign-off picks at SS, so it can
  read a few ps lower than sign-off (run 045's partition: 0.0 ps in the flow, +4.5 ps in
  sign-off).
- The Murphi models were not run again for the order rules of the repaired RTL.
- The top's own Liberty views are not read back in a chip-level session. The SPEF is one
  extraction for all corners.
- The content stamps hold the build folder's path, so a make target run with `BUILD` pointing at
  another checkout's build reruns its stages (run 045).
- Local CI at 013d018 took 26 min at 3 threads, over the 20-minute aim.

Closed since release 1.1: finished results, sector requests and line misses no longer wait
without bound, the regroup buffer's last-page preference has an age limit, and a register-port
reset performs a held request once or not at all (run 045). Taps that come back from the texel
cache no longer pass a stored tap (review R23), and a filled way is kept until a tap hits it
(review R24), both in run 046. The partition clock latency budget, missed by 1.0 ps in run 045,
passes in run 046 after the late clock leaves were made SLVT. `make port-budgets` compares each
need with the committed budget, `make view-readback` fails on a negative slack, and
`make clock-budget` measures the partition's latency as the specification defines it, each seen
to fail once (`make checks-fail-once`, run 043).

Closed after release 1.1: top mutant 17 of release 1.1, bank 0's SRAM clock gate in `u_part_se`
held open through its reset, survived the locked testbench. The memory models now fail on a clock
edge without `ce` outside reset and shift in every top run, which catches it (`test=latency`).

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
| `bash .ci/run` (`make ci`) | the test command: the unit benches, lock, design, bench, coverage and mutants at both levels, the partition through global placement with its failure checks, `signoff --early` at both levels and the floorplan check |
| `make signoff` | both levels from the netlists to GDS and the hand-off views, `signoff run` at each level, then the scan shift and four-state simulations, flat timing, port budgets, the partition clock latency budget, view read-back and the target checks; it takes hours and runs outside CI |
| `make port-budgets` | each copy's flat need in every pin group against the budgets in the partition's constraints; fails on any excess |
| `make clock-budget` | the partition clock latency budget: late arrival at SS from the partition's clock pin to every flop and SRAM clock pin of the routed partition, within 240 to 300 ps and 60 ps apart |
| `make checks-fail-once` | port budgets, view read-back and clock budget, each on a bad input on which it must fail |
| `make gds-partition`, `make abstract-partition` | partition: synthesis, floorplan, grid, scan swap, placement, clock tree, global and detailed route, final database with SPEF and netlists, GDS, and the LEF with one Liberty view per corner |
| `make gds-top`, `make abstract-top` | top: the same stages on the partition's views, with the partition's GDS merged in |
| `make eco-partition`, `make eco-top` | repair of the last violations on the routed database, a stage of its own |
| `make views` | every level's GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode in `build/views` |
| `make view-readback` | the top's views timed on the partition's Liberty views in fresh `sta` sessions, SS and FF, both modes; fails on a negative slack |
| `make scan-sim` | shifts a random pattern through every scan chain of both levels' final netlists |
| `make fourstate-sim` | four-state Icarus run of both synthesized netlists: no control output unknown after reset |
| `make flat-timing` | both final netlists linked, each copy's SPEF read at its instance, setup and hold in both modes |
| `make check-targets` | utilization, aspect, channels, pin edges and order, SLVT share, hold-buffer area, the summed IR drop, and the size as placed and as routed |
| `make power-estimate` | power at the workload (TT) of a placed or built database, from an RTL run of the testbench, to judge changes before routing |
| `scripts/power_table.py BUILD` | sign-off's power by group, cell kind and unit at both levels, each sum checked against sign-off's total |
| `make pin-order` | writes the top's pin order into `doc/pin_order.rst` from the placed top |
| `make unit-tests` | the unit benches of tests/units |
| `make workload-draws` | `lookups_per_cycle` of the top bench's workload at seeds 0 to 31 (`SEEDS`) and each `REGROUP_DEPTH` of `DEPTHS` (default 15), RTL only, about 1 min to build and 20 s to run at 12 threads; `make workload-draws-fails-once` sees it fail on runs cut off early |
| `make pictures` | the layout pictures in `doc/images` |
| `make model` | the two Murphi models (outside CI, under five minutes each) |

`build/` holds every result and is rebuilt from the committed files; a stage reruns when the
content of its inputs changes. The documents are in `doc/`: the specification, the interface,
the review table and the protocol models.
