# Bohorok-TEX

Bohorok-TEX is the virtual shadow-map sampler of one shader core's texture unit. It accepts one
128-bit percentage-closer lookup a cycle, expands it into the four taps of its bilinear footprint,
translates each tap through a two-level virtual page table with clip-level fallback, reads the
depth texels from a texel cache and returns a 16-bit visibility. It is built in ASAP7 at 1.125 GHz
(888.9 ps) as a top level, `bohorok_tex`, holding a spine and four copies of the hardened partition
`sampler_partition`, with 25 SRAM macros.

![the top with its four partitions](doc/images/bohorok_tex_layout.png)

The top of run 031 (232.47 by 353.16 um), drawn from its merged GDS by `make pictures`
(`scripts/gds_picture.py`, active layer, M3 and M4): the four copies of `sampler_partition` with
their own layout, the spine between them, and the SRAMs, which have no layout of their own, white.
The routed partition alone is in `doc/images/sampler_partition_routed.png`.

## Targets and results

**Both levels are signed off.** `make signoff` from an empty build folder at f72c2ff (run 031,
one run without a restart) gives `SIGNOFF PASS sampler_partition` and `SIGNOFF PASS bohorok_tex`;
flat timing across both levels meets setup and hold in `func` and `shift`, and every target check
passes (`runs/031-make-signoff.rst`). Every figure below comes from run 031. Sign-off figures are
in `runs/signoff.csv`, recorded with `--record` on run 031's build.

| target | limit | measured (run 031) | source |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS at both levels | PASS at both levels | `make signoff` |
| sustained lookups a cycle (`lookups_per_cycle`) | at least 0.99 | 0.992 | bench `test=workload` in sign-off |
| hit latency (`hit_latency_cycles`) | at most 22 cycles | 19 | bench `test=latency` in sign-off |
| partition setup / hold at SS, FF (sign-off, extracted) | 0 ps | +3.1 ps (`res_data[22]` output; +23.4 ps register to register) / +13.9 ps SS, +5.6 ps FF | `signoff` |
| top setup / hold (sign-off, partitions by their views) | 0 ps | +4.2 ps (`l2_fill_valid` to the fill-return clock gate) / +24.6 ps SS, +6.3 ps FF | `signoff` |
| flat setup / hold across both levels, `func` | 0 ps | +4.2 ps (the same path) / +16.7 ps SS (inside `u_part_sw`), +6.3 ps FF | `make flat-timing` |
| flat setup / hold, `shift` | 0 ps | +1,384.8 ps / +16.7 ps SS, +6.3 ps FF | `make flat-timing` |
| insertion delay to any flop or SRAM clock pin, flat | at most 595 ps | 508.0 ps | `make flat-timing` |
| clock skew across both levels, flat | at most 100 ps | 57.8 ps (spine mean 489.6 ps, copies' means 468.6 to 477.7 ps) | `make flat-timing` |
| partition clock latency (from its pin, SS) | 240 to 300 ps, at most 60 ps apart | 246.8 ps mean at the port registers, within 21.0 ps (sign-off); flat per copy in the specification | `signoff`, `make flat-timing` |
| partition port budgets | each copy's flat need within its budget | every pin group within; closest `lk_*`/`ptw_rsp_*` of `u_part_ne`, 416.1 ps against 430 ps | `scripts/port_budgets.tcl` |
| clock slew at TT | at most 60 ps | 43.3 ps partition, 47.0 ps top | `signoff` |
| static IR drop, both levels added | at most 3% | partition 0.49% + top 0.98% (VDD) = 1.47% | `signoff`, `make check-targets` |
| power at the workload (TT) | stated | 34.61 mW a partition, 150.4 mW the top with its four copies (estimate: typical-only SRAM models) | `signoff` |
| partition utilization, 1:2 | 54% (52 to 56%) | 55.2%, 86.78 x 171.45 um | `make check-targets` |
| channels between partitions | at most 12 um | 8.07 um | `make check-targets` |
| SLVT share | at most 32% | 22.7% partition, 21.5% top | `make check-targets` |
| hold buffers | under 10% of cell area | 8.93% partition, 6.68% top, 8.58% flat | `make check-targets` |
| pin edges and written pin order | every pin on the spine side; the order in `doc/pin_order.rst` | 521 of 521 partition pins on the spine edge; 597 top pins at the foot, 0 moved | `make check-targets` |
| DRC and LVS | no marker outside the stock classes; clean LVS | both levels pass | `signoff` |
| scan shift through every chain | every chain | 4 partition chains of 1,417 flops (inverted); 8 top chains of 3,258 and one of 90 (true) | `make scan-sim` |
| no control output unknown after reset (four-state) | none | none at either level | `make fourstate-sim` |
| mutants caught (top / partition draw) | see limits | 29 of 30 / 29 of 30 | `signoff` |
| hand-off views read back | the top times on the partition's views | func: setup +4.2 ps, hold +24.6 ps at SS and +6.3 ps at FF, as sign-off; shift: hold +21.4 ps at SS on the `scan_en` input, which the read-back leaves free and sign-off holds, and +6.3 ps at FF | `make view-readback` |

Size, against the plan's estimates of 25,000 cells a partition, 14,000 for the spine and 114,000
in all: synthesis gives 25,137 cells a partition and 15,585 for the top, 116,133 in all; the
routed databases hold 31,003 standard cells a partition and 21,516 at the top, 145,528 in all, of
which 4,051 a partition and 2,190 at the top are hold cells (run 031, `make check-targets`).

SRAM timing rests on typical-only views with a 10% derate, and SRAM power on the stated figures, so
the timing and power figures are estimates.

## Release 1.0

Release 1.0 is the commit that lands this README. Its flow and sign-off configuration are those
that run 031 ran (f72c2ff); the commits after it change documents, the recorded figures and the
view read-back script, which no stage reads. On run 031's build, after the figures were recorded
with `--record`, `signoff run --release` gives `SIGNOFF PASS sampler_partition: 29 passed` and
`SIGNOFF PASS bohorok_tex: 30 passed`, with nothing pending. Closed in it: both levels signed off,
flat timing in both modes, clock skew and insertion across the levels, IR drop, hold-buffer area,
port budgets and pin order. What stays open is listed below.

## Open items

- Mutants: the page-table request credit (partition, no output change) and the bank queue's
  pending bit (top, shown to change no port output) survive.
- The partition's `res_data` outputs read 9.4 ps worse in sign-off than in the flow's own
  extraction (+3.1 ps against +12.5 ps); the cause is not traced, and the ECO stage's 5 ps margin
  is measured on the flow's extraction.
- The ECO's useful-skew step acted on run 030's top only; in run 031 no path lacked its margin.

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
