# Bohorok-TEX

Bohorok-TEX is the virtual shadow-map sampler of one shader core's texture unit. It accepts one
128-bit percentage-closer lookup a cycle, expands it into the four taps of its bilinear footprint,
translates each tap through a two-level virtual page table with clip-level fallback, reads the
depth texels from a texel cache and returns a 16-bit visibility. It is built in ASAP7 at 1.125 GHz
(888.9 ps) as a top level, `bohorok_tex`, holding a spine and four copies of the hardened partition
`sampler_partition`, with 25 SRAM macros.

![the top with its four partitions](doc/images/bohorok_tex_layout.png)

The top of run 033 (232.47 by 353.16 um), drawn from its merged GDS by `make pictures`
(`scripts/gds_picture.py`, active layer, M3 and M4): the four copies of `sampler_partition` with
their own layout, the spine between them, and the SRAMs, which have no layout of their own, white.
The routed partition alone is in `doc/images/sampler_partition_routed.png`.

## Targets and results

**Both levels are signed off at release 1.0.1 (171362e).** Two `make signoff` runs from empty build
folders, in two fresh checkouts of 171362e, side by side at 6 threads (runs 033 and 034), each give
`SIGNOFF PASS sampler_partition` and `SIGNOFF PASS bohorok_tex`, flat timing that meets setup and
hold in `func` and `shift`, and a pass from every own check (`runs/033-two-clean-runs.rst`). The
two runs' databases and figures are equal, but for dates and source paths. Every figure below comes from run 033. Sign-off
figures are in `runs/signoff.csv`, recorded with `--record` on run 033's build.

| target | limit | measured (run 033) | source |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS at both levels | PASS at both levels, in runs 033 and 034 alike | `make signoff` |
| sustained lookups a cycle (`lookups_per_cycle`) | at least 0.99 | 0.992 | bench `test=workload` in sign-off |
| hit latency (`hit_latency_cycles`) | at most 22 cycles | 19 | bench `test=latency` in sign-off |
| partition setup / hold at SS, FF (sign-off, extracted) | 0 ps | +9.6 ps (`res_data[1]` output) / +15.7 ps SS, +7.4 ps FF | `signoff` |
| top setup / hold (sign-off, partitions by their views) | 0 ps | +8.4 ps (`shd_res_ready` to the enable of the result collector's buffer-0 clock gate) / +14.1 ps SS, +4.7 ps FF | `signoff` |
| flat setup / hold across both levels, `func` | 0 ps | +4.6 ps (`u_part_sw/res_valid` to the enable of the result collector's buffer-3 clock gate) / +14.1 ps SS, +4.7 ps FF | `make flat-timing` |
| flat setup / hold, `shift` | 0 ps | +1,411.3 ps / +14.1 ps SS, +4.7 ps FF | `make flat-timing` |
| worst slew at SS | at most 320 ps | 274.8 ps partition, 243.7 ps top | `signoff` |
| insertion delay to any flop or SRAM clock pin, flat | at most 595 ps | 517.4 ps | `make flat-timing` |
| clock skew across both levels, flat | at most 100 ps | 57.2 ps (spine mean 488.3 ps, copies' means 479.5 to 487.1 ps) | `make flat-timing` |
| partition clock latency (from its pin, SS) | 240 to 300 ps, at most 60 ps apart | 248.1 ps mean at the port registers, within 29.9 ps (sign-off); flat per copy in the specification | `signoff`, `make flat-timing` |
| partition port budgets | each copy's flat need within its budget | every pin group within; closest `lk_*`/`ptw_rsp_*` of `u_part_ne`, 405.6 ps against 430 ps | `scripts/port_budgets.tcl` |
| clock slew at TT | at most 60 ps | 42.3 ps partition, 46.9 ps top | `signoff` |
| static IR drop, both levels added | at most 3% | partition 0.49% + top 0.98% (VDD) = 1.47% | `signoff`, `make check-targets` |
| power at the workload (TT) | stated | 34.62 mW a partition, 150.5 mW the top with its four copies (estimate: typical-only SRAM models) | `signoff` |
| partition utilization, 1:2 | 54% (52 to 56%) | 55.3%, 86.78 x 171.45 um | `make check-targets` |
| channels between partitions | at most 12 um | 8.07 um | `make check-targets` |
| SLVT share | at most 32% | 22.6% partition, 21.5% top | `make check-targets` |
| hold buffers | under 10% of cell area | 9.07% partition, 6.60% top, 8.69% flat | `make check-targets` |
| pin edges and written pin order | every pin on the spine side; the order in `doc/pin_order.rst` | 521 of 521 partition pins on the spine edge; 597 top pins at the foot, 0 moved | `make check-targets` |
| DRC and LVS | no marker outside the stock classes; clean LVS | both levels pass | `signoff` |
| scan shift through every chain | every chain | 4 partition chains of 1,417 flops (inverted); 8 top chains of 3,258 and one of 90 (true) | `make scan-sim` |
| no control output unknown after reset (four-state) | none | none at either level | `make fourstate-sim` |
| mutants caught (top / partition draw) | see limits | 30 of 30 / 30 of 30, the partition's with its own bench as an extra bench (29 of 30 at a release, where that bench does not count) | `signoff` |
| hand-off views read back | the top times on the partition's views | as sign-off in both modes: setup +8.4 ps, hold +14.1 ps at SS and +4.7 ps at FF | `make view-readback` |

Size, against the plan's estimates of 25,000 cells a partition, 14,000 for the spine and 114,000
in all (as placed): synthesis gives 25,137 cells a partition and 15,585 for the top, 116,133 in
all; placement holds 25,961 standard cells a partition and 18,336 at the top, 122,180 in all; the
routed databases hold 31,087 a partition and 21,502 at the top, 145,850 in all, of which 4,124 a
partition and 2,163 at the top are hold cells (run 033, `make check-targets`).

SRAM timing rests on typical-only views with a 10% derate, and SRAM power on the stated figures, so
the timing and power figures are estimates.

## Releases

| release | commit | signed off on | result |
|---|---|---|---|
| 1.0 | f9eedc6 | run 031's build only | `make signoff` at f72c2ff, whose flow f9eedc6 keeps, passed at both levels on this machine in 1 h 59 min (run 031). A second `make signoff` at f9eedc6, from a fresh clone on another machine of the same kind at the same 6 threads, took 5 h 34 min and failed at the top: setup -3.0 ps at SS on `l2_fill_valid` to `u_fill_return/u_in_gate/u_icg/ENA` (flat timing the same), and a slew of 333.9 ps at `u_result_collector/_3325_/Y` against 320 ps. The partition's figures were equal to run 031's. |
| 1.0.1 | 171362e | runs 033 and 034, each from an empty build | both `make signoff` runs pass at both levels, with every own check, in 1 h 55 min each side by side (6 threads each) on this machine; `signoff run --release` passes at both levels on run 033's build |

Release 1.0.1 changes no RTL. The flow now times port paths as sign-off does, so that its ECO
stage repairs against sign-off's own figures, and the ECO keeps a margin on setup, hold and slew
(specification, section Timing closure). The commits after 171362e change documents and recorded
figures only, which no stage reads.

## Open items

- The command whose result parted on the other machine is not named. A plain repeat and seven
  variations of the routing stages on this machine gave equal results (run 032), and that machine's databases are
  not available here. Release 1.0.1 rests on two independent clean runs here and on the ECO's
  margins.
- The threshold-voltage swap by `repair_timing` after the top's last fresh global route stopped
  with EST-0104 once it had an endpoint to repair. The cause is not traced, and the step is
  removed; the ECO repairs those endpoints on the routed database.
- Partition mutant 20 (the page-table credit stuck at 1) is killed only by the partition's own
  bench, which counts as an extra bench and not at a release. The spine returns that credit with
  the reply, so the top-level bench cannot see it.
- Flat setup (+4.6 ps) reads 3.8 ps below the top's sign-off (+8.4 ps), on a path out of a
  partition that the top times by the partition's Liberty view. The ECO's 8 ps margin is judged
  on the views, as sign-off is.
- The flow times hold on port paths at FF from the register that sign-off picks at SS, so it can
  read a few ps lower than sign-off (the partition: +4.8 ps against +7.4 ps).
- The top's own Liberty views are not read back in a chip-level session. The SPEF is one
  extraction for all corners.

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
| `make check-targets` | utilization, aspect, channels, pin edges and order, SLVT share, hold-buffer area, the summed IR drop, and the size as placed and as routed |
| `make pin-order` | writes the top's pin order into `doc/pin_order.rst` from the placed top |
| `make unit-tests` | the unit benches of tests/units |
| `make pictures` | the layout pictures in `doc/images` |
| `make model` | the two Murphi models (outside CI, under five minutes each) |

`build/` holds every result and is rebuilt from the committed files; a stage reruns when the
content of its inputs changes. The documents are in `doc/`: the specification, the interface,
the review table and the protocol models.
