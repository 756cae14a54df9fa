Run 030: hold with delay cells, the ECO's stale slacks, and useful skew at the top
=================================================================================

Both levels built from an empty build folder at f8becf8 (hold repair may use the kit's delay
cells HB1xp67 to HB4xp67), with ``make views`` at 6 threads, then ``signoff run`` on the
partition, ``signoff run --only slack`` on the top and ``make flat-timing``. The ECO stage of
this build is the one of f8becf8 (data swaps only). The changes that it led to were tried on its
databases outside the build, as given below, and went into the flow before run 031.

Partition
---------

The hold repair took the delay cell ``HB4xp67_ASAP7_75t_R`` for every buffer that it inserted
(3,302 at the tree, 1,222 and 87 in the two rounds at global route). The tool's own lines::

    cts: 3302 hold buffers, 7.40% of cell area, SLVT 23.3%
    grt: setup slack at SS 6.4, hold slack at SS 25.4, at FF 15.0, tns max 0.00
    final: setup slack at SS 8.4, hold slack at SS 21.5, at FF 10.4, tns max 0.00
    SIGNOFF PASS sampler_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.004882 hold_slack_ns=0.010386 ...

Counted as ``make check-targets`` counts them (a census of the final database), the 4,611 hold
cells take 470.6 of 4,689.1 um2, 10.04% of cell area: still over the 10% target, against 10.28%
with buffers alone in run 028. Sign-off's hold of +10.4 ps shows that the 15 ps margin of the
repair at global route leaves more than the flat hold needs (the top's worst hold, +4.4 ps, is
the worst flat hold of this build).

Two repairs were tried from this build's placed partition, each at 4 threads in a checkout of
its own, with the partition's constraints of f8becf8:

.. list-table::
   :header-rows: 1

   * - trial
     - hold cells (tree / global route)
     - hold share
     - final setup, hold SS / FF (flow)
   * - run 030 as built (tree 10 ps, global route 15 ps)
     - 3,302 / 1,309
     - 10.04%
     - +8.4 ps, +21.5 / +10.4 ps
   * - no margin at the tree
     - 1,088 / 3,400
     - not measured (stopped in detailed route once the other trial had ended)
     - (global route: +4.1 ps, +26.5 / +15.0 ps)
   * - 12 ps at global route
     - 3,302 / 755
     - 8.94%
     - +17.0 ps, +15.2 / +6.4 ps

A margin of 12 ps at global route in the partition (15 ps kept at the top) went into
``global_route.tcl``.

Top
---

::

    cts: both levels at SS, insertion 521.5 ps, skew 48.1 ps
    grt_vt_swaps: setup slack at SS 2.7, hold slack at SS 26.1, at FF 12.2, tns max 0.00
    eco_before: setup slack at SS -31.5, hold slack at SS 17.3, at FF 4.4, tns max -47.99
    final: setup slack at SS 0.0, hold slack at SS 17.3, at FF 4.4, tns max 0.00
    OPEN  slack        35 of 36 items passed, 56 s
            fail setup/func/SS: -0.001203 ns (at least 0), l2_req_ready to u_l2_miss_arbiter/count[6]$_SDFF_PN0_/D; 2 of 8807 endpoints miss

Flat timing of this build: setup -1.2 ps in ``func`` on the same path, hold +17.3 ps at SS and
+4.4 ps at FF in both modes, insertion 504.2 ps, skew 56.6 ps. The capture registers' clock
arrives at 419.7 ps against the port reference of 484.2 ps.

The ECO stage's timer
---------------------

The ECO's total negative slack after its swaps had disagreed with the final stage's on the same
parasitics (-8054 ps against -9.7 ps in run 028). Traced on this build's partition after its
clock tree, with estimated parasitics: after 35 swaps, ``worst_slack -max`` gave -984 ps and
``total_negative_slack -max`` -220,778 ps, while ``report_checks`` gave +26.1 ps; after
``sta::delays_invalid`` both agreed with ``report_checks``. A swap also drops the estimated
parasitics of the cell's nets (worst hold at FF 7.5 ps, then 0.4 ps after a swap and its
reversal, 7.5 ps again once re-estimated). On extracted parasitics (the routed partition with
its SPEF) a swap and its reversal gave back the same slacks. The stage now invalidates the
delays after every swap.

Useful skew in the ECO
----------------------

The ECO stage of 0caaaa1 and later, run by hand on this build's routed top (outside the build,
its output not used further): the data swaps now repair setup to a 5 ps margin, then the clock
buffer above each register that still lacks it is swapped one threshold voltage slower where the
worst setup does not fall, the shortfall to the margin falls and hold below it stays at 10 ps or
more. Its lines::

    eco_before: setup slack at SS -31.5, hold slack at SS 17.3, at FF 4.4, tns max -47.99
    eco: setup round 1, 6 paths, 6 cells sped up
    ...
    eco: clock cell clkbuf_leaf_10_clk_regs slowed to BUFx12_ASAP7_75t_R: worst setup 4.3 -> 1000000000.0 ps, shortfall to the margin 0.7 -> 0.0 ps, hold below it 22.1 -> 14.8 ps (5 registers)
    eco: 13 cells swapped to another threshold voltage, 12 for setup, 1 clock cells for useful skew and 0 for hold
    eco_after: setup slack at SS 5.3, hold slack at SS 17.3, at FF 4.4, tns max 0.00

(the worst setup "1000000000.0" stands for no path under the margin; the stage now prints it so.)
The first try of this stage treated a leaf that also drives the tree builder's dummy load
inverter (``clkload23``, no load of its own) as a leaf that clocks a partition, and changed
nothing; that was corrected before the run above. Sign-off read this build's top 1.2 ps worse
than the flow (-1.2 ps against 0.0 ps), which the 5 ps margin covers.

The partition's south input budget (``fill_*``, ``miss_credit``) went from 380 to 420 ps in the
same commits (run 028 measured 390.5 and 392.5 ps into the north copies), so run 031's
partition differs from this one in its constraints as well.

View read-back in shift
-----------------------

``make view-readback`` on this build's views read the worst shift hold as +37.6 ps at SS, where
sign-off gives +17.3 ps (``u_result_collector/tail[5]`` to
``u_result_collector/g_buffer[2].entries[127]``, ``SI``). In the read-back session that path is
unconstrained: its capturing register sits behind a clock gate, the shift view holds
``scan_en``, and with it the gate's ``SE``, at 1, and this timer passes no rising edge through a
clock gate whose ``SE`` is held at 1. Flat timing already leaves ``scan_en`` free in shift for
that reason; the read-back now does the same, and gives +17.3 ps at SS and +4.4 ps at FF in
shift, as sign-off does.
