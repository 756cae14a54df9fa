Run 045: make signoff of the repaired RTL
=========================================

``make signoff NUM_CORES=12`` ran in a fresh clone at 670d3ce from an empty build, from 13:17
to 15:37 (2 h 20 min, beside other runs), with the sector request offered from a register
(run 044's fix). Both levels pass sign-off, and every own check but the partition's clock
latency budget passes::

    SIGNOFF PASS sampler_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bohorok_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan-sim: PASS
    fourstate-sim: PASS
    flat_timing func slow: PASS   (and func fast, shift slow, shift fast)
    port_budgets: PASS, all 28 needs (7 pin groups in 4 copies) within the func budgets of flow/sampler_partition.sdc
    clock_budget: FAIL, 9 sinks after 300.0 ps, latest 301.0 ps at u_texel_cache/recent_row[19]$_DFFE_PP_/CLK
    readback: PASS, func at slow, setup +10.0 ps, hold +17.4 ps    (and three more)
    check_targets: PASS

``record`` passed at both levels against release 1.1's figures. The figures of this build were
then recorded (``--record``, 8dce512 and 18da21b) from a second checkout whose build folder
links to this one's level folders and holds its own sign-off reports, and
``signoff run --release`` passed at both levels (29 and 30 checks, ``record`` compared)::

    SIGNOFF PASS sampler_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bohorok_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's global route, which in run 044 ended at -76.6 ps, now reads -17.5 ps, on paths from
``l2_req_ready`` (489 ps of input delay) through the arbiter's ready into the enables of the new
sector request register. The ECO stage closes them::

    grt: setup slack at SS -17.5, hold slack at SS 20.3, at FF 6.8, tns max -46.14
    eco_before: setup slack at SS -19.9, hold slack at SS 17.4, at FF 5.5, tns max -50.99
    eco_after: setup slack at SS 10.0, hold slack at SS 17.4, at FF 5.5, tns max 0.00

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 038)
     - run 045
   * - partition setup / hold SS / hold FF (sign-off)
     - +8.3 / +16.4 / +4.3 ps
     - +10.2 / +18.6 / +4.5 ps
   * - top setup / hold SS / hold FF (sign-off)
     - +8.8 / +16.5 / +4.2 ps
     - +10.0 / +17.4 / +5.5 ps
   * - flat insertion / skew
     - 540.5 / 81.1 ps
     - 513.3 / 62.9 ps
   * - partition clock latency (``make clock-budget``)
     - 242.1 to 300.3 ps (run 043)
     - 250.1 to 301.0 ps, spread 50.9 ps
   * - closest port need
     - 409.5 of 430 ps (``north_in``)
     - 248.7 of 260 ps (``rst_n`` of ``u_part_ne``)
   * - power, partition / top (TT, workload)
     - 19.49 / 86.98 mW
     - 19.48 / 87.21 mW
   * - lookups a cycle / hit latency
     - 0.992 / 19 cycles
     - 0.9923 / 19 cycles
   * - synthesized cells, partition / top
     - 25,329 / 15,588
     - 25,805 / 15,728
   * - routed cells, in all
     - 146,651
     - 148,441

The clock latency budget misses by 1.0 ps at nine ungated ``recent_row`` flops of the texel
cache. Run 044's partition, from the same RTL and flow at the same thread count, gave 250.2 to
299.4 ps. The two runs part at the partition's global route, where the route after the first
repair round has 272,075 vias in run 044 and 272,073 here, so the stage does not repeat exactly
at a fixed thread count on a loaded machine. The miss stands in ``signoff/pending``.

While the sign-off steps ran, ``make pictures`` was started from the development checkout with
``BUILD`` pointing at this build. The content stamps hold the build's path, so it ran the
partition's floorplan to global route again at 6 threads into this build before it was stopped
in the detailed route. Those stages' databases (``2_1`` to ``5_1``) were overwritten. The
routed, ECO and final databases, the views and the sign-off reports (13:56 to 14:00 and later)
were not touched, and the new placement database is byte-equal to run 044's, which
``check-targets`` reads for the placed size. The pictures were then drawn by the recipe's
commands alone.

The partition's mutant draw in this run left survivor 12 (the page-table SRAM's write data
bit 25 stuck at 0), which a check added to ``test=caches`` at fdbcd86 now kills.
