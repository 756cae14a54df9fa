make signoff on an empty build folder
=====================================

The run that the README reports. Six threads throughout (the Makefile's default).

How it ran
----------

1. ``make signoff`` started at 14:28 on an empty build folder in a fresh clone at c2beb37. While
   its partition ran, commits that touch no stage's inputs were pulled into the clone (the
   pending list, the partition's recorded figures, ``make view-readback``).
2. At the top's first round of repair at global route the incremental session stopped:

   .. code-block:: text

      [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (197, 322) usage=65535 limit=3300

   The top's stage then went back to a fresh route of the whole top after each round, through
   ``flow/scripts/global_route_top.tcl`` (ca05b98), with the 100 um wire split kept and Vt swaps
   after the last route. ``make signoff`` was started again at ca05b98 on the same build folder;
   no partition stage reran, since the partition's stamps were unchanged.
3. That run's sign-off of the top failed ``structure`` (8 nets with drivers that can fight, the
   ``scan_out`` ports) and ``scan-sim`` (``net \\scan_out[0]553 has 2 drivers``), and flat timing
   found 16 drivers partly annotated: the netlist writer had joined the inner net that kept a
   port's name to the port. The top's final stage now renames those nets
   (``flow/scripts/final_top.tcl``, 31873eb). A copy of the build folder got ``make signoff``
   at 31873eb, which redid the top's final stage, its GDS and views, both sign-off runs and the
   own checks; nothing before the top's final stage reran. Its figures are the ones below. The
   top's power figure was recorded (4d59732) before that run's record check.

Partition (stages as in run 026)
--------------------------------

.. code-block:: text

   cts: 8 leaf buffers moved to their flops
   cts: insertion at SS over 5674 sinks, min 261.5 max 302.4 mean 279.4 ps, spread 41.0 ps
   grt: setup slack at SS 7.6, hold slack at SS 25.2, at FF 14.4, tns max 0.00
   final: setup slack at SS 8.1, hold slack at SS 21.2, at FF 10.2, tns max 0.00
   SIGNOFF PASS sampler_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off: setup +1.3 ps (``res_data[1]`` output, against the 590 ps budget), +27.4 ps inside; hold
+20.0 ps at SS and +3.2 ps at FF; clock slew at TT 41.9 ps; IR 0.49% VDD and 0.41% VSS; 34.72 mW.

Top
---

.. code-block:: text

   cts: both levels at SS, insertion 521.5 ps, skew 48.0 ps
   grt_round_1: setup slack at SS 4.7, hold slack at SS 18.6, at FF 3.4, tns max 0.00
   grt_round_2: setup slack at SS 4.1, hold slack at SS 26.4, at FF 7.7, tns max 0.00
   eco_before: setup slack at SS -14.8, hold slack at SS 19.6, at FF 5.0, tns max -29.05
   eco: 5 cells swapped to another threshold voltage, 5 for setup and 0 for hold
   final_top: 8 inner nets renamed from a port's name: scan_out[0], ..., scan_out[7]
   final: setup slack at SS -9.5, hold slack at SS 19.6, at FF 5.0, tns max -9.66
   fail setup/func/SS -0.012678 ns (at least 0), l2_req_ready to u_l2_miss_arbiter/count[6]$_SDFF_PN0_/D; 3 of 8807 endpoints miss, by 0.01882 ns in all
   drop/VDD 0.98529 % (at most 2), 6.9 mV at u_part_nw (45.3, 266.349)
   note: each sampler_partition counts with the 34.72 mW of its own run
   SIGNOFF OPEN bohorok_tex (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

The detailed route ended with 0 violations; DRC (258 rules), LVS, equivalence, levels, clocks
(slew at TT 49.7 ps, port skew 16.2 ps at SS) and electrical pass. The setup miss is at
registers clocked about 40 ps before the spine's mean (run 029 for a trial fix).

Own checks
----------

.. code-block:: text

   scan: bohorok_tex PASS   (8 chains of 3,258 flops and one of 90, all true)
   scan: sampler_partition PASS   (4 chains of 1,417 flops, inverted)
   fourstate-sim: PASS
   flat_timing func slow: FAIL, 1 miss   (setup WNS -12.7 ps, the same path; hold +19.6 ps)
   flat_timing func fast: PASS   (hold +5.0 ps)
   flat_timing shift slow: PASS
   clock: insertion 509.0 ps (at most 595), skew 56.1 ps (at most 100) over 26089 sinks
   flat_timing shift fast: PASS
   sampler_partition: 33585 standard cells, SLVT 7036 (20.9%, at most 32%), hold buffers 6632 (10.28% of 4702 um2 cell area, under 10%)
   bohorok_tex: 22539 standard cells, SLVT 4635 (20.6%, at most 32%), hold buffers 3209 (6.97% of 3357 um2 cell area, under 10%)
   ir: worst supply partition 0.49% + top 0.99% = 1.48% (at most 3%)
   check_targets: FAIL, 1 miss   (miss: sampler_partition hold buffers 10.28% of cell area)

Views read back (``make view-readback`` on the views of this run, fresh ``sta`` sessions):

.. code-block:: text

   readback: setup worst -12.7 ps, l2_req_ready to u_l2_miss_arbiter/count[6]$_SDFF_PN0_/D   (func, SS)
   readback: hold worst 19.6 ps   (func, SS)
   readback: hold worst 5.0 ps    (func, FF)
   readback: setup worst 4486.2 ps, hold worst 35.7 ps   (shift, SS)
   readback: hold worst 10.9 ps   (shift, FF)

The top on the partition's Liberty views gives sign-off's ``func`` figures back to 0.1 ps. In
``shift`` the SDC view gives hold +35.7 ps at SS and +10.9 ps at FF, where sign-off and flat
timing give +19.6 and +5.0 ps; the difference was not traced.

Port budgets, flat at SS in ``func`` (``scripts/port_budgets.tcl``): every pin group's need lies
within its budget except the ``fill_*`` inputs of the two north copies, 390.5 and 392.5 ps
against 380 ps (specification, section Timing budgets).

Before the net rename, the same flat timing failed on ``16 drivers are partly annotated`` and
the scan shift on the two drivers, which is how both checks were seen to fail on a bad netlist.
