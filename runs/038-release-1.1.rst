Run 038: release 1.1
====================

``make signoff NUM_CORES=6`` ran in a fresh clone of 96d412b with an empty build folder, from
17:10 to 19:20, 2 h 10 min without a restart. While the top was being routed the checkout was
moved to 5fbada4, which adds the scan simulation's models for every clock gate size (run 037
showed that ``ICGx4`` had none) and text in the specification. No flow stage reads either file,
and each stage of the run had the same inputs at both commits. It ended ``rc=2``::

    SIGNOFF FAIL sampler_partition (not signed off): 28 passed; failed: record
    SIGNOFF FAIL bohorok_tex (not signed off): 28 passed; failed: levels, record
    scan-sim: PASS
    fourstate-sim: PASS
    flat_timing func slow: PASS   (and func fast, shift slow, shift fast)
    check_targets: PASS

``record`` compares each figure with ``runs/signoff.csv``, which still held release 1.0.1's
figures (``fail power_mw: 19.487, recorded as 34.617``), and ``levels`` at the top fails because
the partition's run did. Every other check passed at both levels. ``signoff run --record`` then
ran on this build at each level, from two further clones, and wrote the new figures, and
``signoff run --release`` passed at both levels with them::

    SIGNOFF PASS sampler_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bohorok_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's first ``--record`` ran while the ``make signoff`` run emptied and rewrote the
partition's sign-off folder, and its ``power``, ``ir`` and ``levels`` checks stopped with an
error. It ran again, with the partition's sign-off folder taken from the partition's
``--release`` run on the same build, and passed.

Flow
----

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - tree stage, insertion at SS (placement parasitics)
     - 261.0 to 312.6 ps, mean 282.9 ps
     - both levels 526.8 ps, skew 62.8 ps
   * - tree stage, memory clock arrivals
     - 275.6 to 308.4 ps, gate enables +20.0 ps
     - gate fed from ``clknet_1_0_0_clk_regs``
   * - global route, setup / hold at FF
     - +0.9 / +10.5 ps
     - -5.7 / +5.4 ps
   * - ECO before, setup / hold at FF
     - -1.8 / +2.6 ps
     - -13.5 / +4.2 ps
   * - ECO swaps
     - 9 for setup, 1 for hold, 1 clock buffer for clock slew (55.5 to 51.8 ps at SS)
     - 5 for setup, 3 clock buffers slowed, 1 for slew
   * - ECO after, setup / hold at FF
     - +8.3 / +4.3 ps
     - +9.8 / +4.2 ps

At the partition's tree stage 32 leaf buffers moved to their flops, 19 of them with a dummy load
of the tree builder.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - partition
     - top
   * - setup at SS
     - +8.3 ps (bank 1 fill queue to the bank SRAM's ``wd_in[25]``)
     - +8.7 ps (``l2_req_ready`` to the miss arbiter's output gate)
   * - hold at SS / FF
     - +16.4 / +4.3 ps
     - +16.5 / +4.2 ps
   * - worst slew at SS, clock slew at TT
     - 303.4 ps, 44.9 ps
     - 258.4 ps, 33.1 ps
   * - power at the workload (TT)
     - 19.49 mW
     - 86.98 mW
   * - IR drop, VDD / VSS
     - 0.32% / 0.28%
     - 0.67% / 0.74%
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

The top's survivor is mutant 17, the reset of bank 0's SRAM clock gate in ``u_part_se`` stuck at
1. It is listed in the review table and in the sign-off pending list as a gap of the locked
testbench.

Power by group and by cell kind (``scripts/power_table.py``, all sums equal to sign-off's):

.. list-table::
   :header-rows: 1

   * - mW
     - partition, run 033
     - partition, run 038
     - top, run 033
     - top, run 038
   * - total
     - 34.62
     - 19.49
     - 150.48
     - 86.98
   * - SRAM clock pins (estimate)
     - 18.16
     - 3.73
     - 3.03
     - 0.06
   * - SRAMs, stated, leakage and other pins (estimate)
     - 8.33
     - 8.26
     - 2.63
     - 2.63
   * - clock buffers and gates
     - 2.48
     - 2.27
     - 1.71
     - 1.71
   * - flops
     - 3.68
     - 3.30
     - 1.41
     - 1.41
   * - other logic, repair and hold cells
     - 1.97
     - 1.92
     - 3.24
     - 3.22
   * - the four copies at their own run
     -
     -
     - 138.47
     - 77.95

Across the levels
-----------------

Flat timing in ``func`` at SS gives +8.3 ps, the partition's own worst path, in ``u_part_sw``.
Out of a copy the worst is +68.9 ps (``u_part_sw`` ``res_valid``), and into a copy +183.7 ps.
Hold is +16.5 ps at SS and +4.2 ps at FF in both modes. Insertion is 540.5 ps and skew 81.1 ps
over 26,089 sinks, with the copies' registers at means of 503.4 to 508.8 ps and the spine's at
492.9 ps. The view read-back gives sign-off's setup (+8.7 ps) and hold (+16.5 ps) at SS in
``func``. Each copy's flat need against the partition's port budgets (``scripts/port_budgets.tcl``)::

    budget: north input by copy: u_part_sw 253.7, u_part_nw 407.1, u_part_se 233.9, u_part_ne 409.5 ps
    budget: north output by copy: u_part_sw 144.1, u_part_nw 226.7, u_part_se 153.4, u_part_ne 271.1 ps
    budget: middle input by copy: u_part_sw 250.3, u_part_nw 306.3, u_part_se 249.4, u_part_ne 303.0 ps
    budget: middle output by copy: u_part_sw 437.7, u_part_nw 380.5, u_part_se 432.1, u_part_ne 366.3 ps
    budget: reset input by copy: u_part_sw 212.3, u_part_nw 212.1, u_part_se 213.3, u_part_ne 212.8 ps
    budget: south input by copy: u_part_sw 306.8, u_part_nw 365.3, u_part_se 309.6, u_part_ne 367.5 ps
    budget: south output by copy: u_part_sw 344.0, u_part_nw 309.8, u_part_se 407.8, u_part_ne 304.9 ps

Every need is within the specification's budget (430, 340, 340, 590, 260, 420 and 470 ps). The
closest is the north input of ``u_part_ne``, 409.5 ps against 430 ps.

Size
----

::

    size: placed 26181 standard cells a partition and 18342 at the top, 123066 in all; routed 31306 a partition and 21427 at the top, 146651 in all

Not run
-------

The layout pictures were not redrawn. ``make signoff`` was not run again at the release commit
after the figures were recorded.

Local ``bash .ci/run`` at 598ab49, which holds the recorded figures, with an empty ``HOME``:
8 passed, 0 failed, in 699 s.
