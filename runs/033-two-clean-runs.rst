Runs 033 and 034: two clean builds of release 1.0.1, side by side
=================================================================

Two fresh clones of 171362e, each with an empty build folder, ran ``make signoff NUM_CORES=6`` at
the same time on one machine (15 cores, 47 GB), from 07:37 to 09:32 (run 033) and to 09:31
(run 034), 1 h 55 min each without a restart. Both ended with ``rc=0``::

    SIGNOFF PASS sampler_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bohorok_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan-sim: PASS
    fourstate-sim: PASS
    flat_timing func slow: PASS   (and func fast, shift slow, shift fast)
    check_targets: PASS

``signoff/pending`` was empty. The recorded figures (``--record``) and the release runs come
from run 033's build.

The two runs compared
---------------------

Every stage line of both levels is equal in the two runs. The partition's and the top's final
DEF, netlist, SPEF, LEF and Liberty views of all three corners are equal, and so is the
partition's GDS. The top's GDS differs in 416 bytes, which are the structures' dates. The
synthesized netlists differ only in the source paths of their attributes, which name each
checkout. Of the 86 and 94 figures in the two levels' sign-off reports, only the benches'
simulation time differs (6.0 against 6.1 s, and 7.2 against 7.5 s).

.. list-table::
   :header-rows: 1

   * - figure, runs 033 and 034
     - partition
     - top
   * - flow after the tree, setup / hold at FF
     - -3.9 / +7.5 ps
     - -6.4 / +8.5 ps
   * - flow at global route
     - +1.0 / +11.3 ps
     - -1.6 / +11.3 ps
   * - ECO before, setup / hold at FF
     - +6.6 / +4.8 ps
     - +1.4 / +7.9 ps
   * - ECO swaps
     - 1 data cell
     - 3 data cells, 1 clock buffer slower
   * - flow final, setup / hold at FF
     - +9.6 / +4.8 ps
     - +8.4 / +4.7 ps
   * - sign-off, setup at SS / hold at SS, FF
     - +9.6 / +15.7, +7.4 ps
     - +8.4 / +14.1, +4.7 ps
   * - worst slew at SS, sign-off
     - 274.8 ps
     - 243.7 ps
   * - power (TT, workload)
     - 34.62 mW
     - 150.48 mW
   * - routed standard cells (hold cells)
     - 31,087 (4,124, 9.07% of area)
     - 21,502 (2,163, 6.60%)

The flow's final setup equals sign-off's at both levels. At the top the ECO slowed the clock
buffer above 382 registers::

    eco: clock cell clkbuf_leaf_0_clk slowed to BUFx12_ASAP7_75t_R: worst setup 2.9 ps -> none under the margin, shortfall to the margin 5.1 -> 0.0 ps, hold below it 7.9 -> 4.7 ps (382 registers)

The worst slew at the top fell from 319.8 ps (run 031) to 243.7 ps, with the 10% margin at
global route. The ECO's slew step found nothing over its target in either run.

Across the levels
-----------------

Flat timing gives +4.6 ps of setup in ``func`` at SS, from ``u_part_sw/res_valid`` to the
enable of the result collector's buffer-3 clock gate, where the top's sign-off, which times
the copies by their views, has +8.4 ps as its worst setup. Hold is +14.1 ps at SS
and +4.7 ps at FF in both modes. Insertion is 517.4 ps and skew 57.2 ps over 26,089 sinks. The
view read-back gives sign-off's figures in both modes (setup +8.4 ps, hold +14.1 ps at SS and
+4.7 ps at FF). Each copy's flat need against the partition's port budgets
(``scripts/port_budgets.tcl``)::

    budget: north input by copy: u_part_sw 258.4, u_part_nw 403.2, u_part_se 243.0, u_part_ne 405.6 ps
    budget: north output by copy: u_part_sw 151.3, u_part_nw 250.3, u_part_se 152.8, u_part_ne 254.6 ps
    budget: middle input by copy: u_part_sw 254.6, u_part_nw 306.4, u_part_se 250.6, u_part_ne 302.8 ps
    budget: middle output by copy: u_part_sw 453.9, u_part_nw 379.0, u_part_se 448.4, u_part_ne 357.1 ps
    budget: reset input by copy: u_part_sw 216.2, u_part_nw 230.3, u_part_se 216.0, u_part_ne 232.3 ps
    budget: south input by copy: u_part_sw 325.9, u_part_nw 363.5, u_part_se 329.8, u_part_ne 365.5 ps
    budget: south output by copy: u_part_sw 354.1, u_part_nw 312.8, u_part_se 441.7, u_part_ne 312.6 ps

Every need is within the specification's budget (430, 340, 340, 590, 260, 420 and 470 ps). The
closest is the north input of ``u_part_ne``, 405.6 ps against 430 ps.

Size
----

::

    size: placed 25961 standard cells a partition and 18336 at the top, 122180 in all; routed 31087 a partition and 21502 at the top, 145850 in all

Release
-------

On run 033's build, after ``--record`` at both levels (two checkouts of 171362e at once, whose
rows were merged into ``runs/signoff.csv``), ``signoff run --release`` gives::

    SIGNOFF PASS sampler_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bohorok_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release the partition's mutants count 29 of 30 (96.7%, at least 85%), since its own bench,
which kills mutant 20, counts only as an extra bench. The top's count 30 of 30.

Not run
-------

The runs were not repeated on another machine. The local ``bash .ci/run`` ran at 171362e with
an empty HOME, at 3 threads, alongside the two runs: 8 passed, 0 failed.
