Run 040: ECO 1 on a development build
======================================

The ECO ran with ``make eco1`` (6 threads) on a development build whose base databases are
release 1.1's of run 038, at the commits from 2891e29 to bab44f7. A ``make`` of the base
stages did nothing on that build, so the stamps found the base's inputs unchanged. Both
levels took 4 min 47 s from release 1.1's final databases to the ECO'd views, and neither
needed a timing repair.

Netlist patch and route
-----------------------

::

    eco1: 7 filler cells added
    eco1: 1 cells added, 2 removed, 4 nets to route
    eco_route: 4 nets routed (4 listed), 31713 other nets equal in the DEF byte for byte, 28.9 s, peak memory of the session 2.7 GB

    eco1: 1 filler cells added
    eco1: 3 cells added, 0 removed, 7 nets to route
    eco_route: round 1, the router's check finds 2 faults in the area before and 2 after, 0 of them new
    eco_route: 7 nets routed (7 listed), 22044 other nets equal in the DEF byte for byte, 47.7 s, peak memory of the session 3.6 GB

No held net was released at either level. The ECO'd partition's LEF equals release 1.1's,
so the top keeps its abstract of the partition.

Both patched databases were first checked by sign-off's ``equiv`` against the patched
copy's synthesis and by ``rtl`` against the patched RTL, before routing: both pass at both
levels.

Timing
------

The ECO stage made no swap at either level::

    eco_after: setup slack at SS 8.3, hold slack at SS 16.4, at FF 4.3, tns max 0.00   (partition)
    eco_after: setup slack at SS 8.8, hold slack at SS 16.5, at FF 4.2, tns max 0.00   (top)

Paths through the changed logic, in the flow's final session (SS for setup, FF for hold):

.. list-table::
   :header-rows: 1

   * - path
     - release 1.1
     - ECO 1
   * - through ``compare_pass`` to ``score_weight``, setup / hold
     - +222.1 / +55.9 ps
     - +222.1 / +55.9 ps
   * - through the both-zero cell (``_468_``, then ``eco1_both_zero``), setup / hold
     - +265.2 / +108.6 ps
     - +275.5 / +117.4 ps
   * - ``ack_rdata_q[0]`` D, setup on ``clk`` / under the register port's max delay / hold
     - +367.2 / +453.5 / +15.3 ps
     - +321.9 / +407.7 / +30.0 ps
   * - ``ack_rdata_q[1]`` D, setup on ``clk`` / under the register port's max delay / hold
     - +397.3 / +389.0 / +21.4 ps
     - +357.1 / +345.6 / +37.4 ps

Sign-off
--------

``signoff run --record`` at both ECO configurations on this build::

    SIGNOFF PASS sampler_partition_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 7 (at most 4)
    SIGNOFF FAIL bohorok_tex_eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record

The top's bound of 4 had counted only the existing nets that the patch changes. The figure
counts every net whose wiring differs from the start, and the patch routes three new nets
besides the four existing ones, the seven nets of its route list. No other net changed: the
route stage found the other 22,044 nets' wiring byte-equal. The bound is now 7, from the
route list, and ``--only frozen,goals`` then gives 7 against 7. At the partition the 5 nets
are the 4 routed and the removed ``_205_``.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.1 (run 038)
     - partition ECO 1
     - top 1.1 (run 038)
     - top ECO 1
   * - setup at SS
     - +8.3 ps
     - +8.3 ps
     - +8.7 ps
     - +8.8 ps
   * - hold at FF
     - +4.3 ps
     - +4.3 ps
     - +4.2 ps
     - +4.2 ps
   * - power at the workload (TT, estimate)
     - 19.49 mW
     - 19.49 mW
     - 86.98 mW
     - 86.98 mW
   * - lookups a cycle / hit latency
     - 0.992 / 19
     - 0.992 / 19
     - 0.992 / 19
     - 0.992 / 19
   * - cells added / removed / moved / resized
     -
     - 1 / 2 / 0 / 0
     -
     - 3 / 0 / 0 / 0
   * - nets rerouted
     -
     - 5
     -
     - 7
   * - mutants, drawn / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

The workload draws no denormal, so power and throughput are those of release 1.1. The new
run ``test=denormals`` passes on the patched RTL and on both netlists (``gatesim``).

Own checks
----------

::

    supply_wiring: pass, 2 nets, 30413 shapes identical, 7 via definitions identical, 399026 instance pins as expected
    supply_wiring: pass, 2 nets, 69532 shapes identical, 14 via definitions identical, 1089232 instance pins as expected
    clock_arrivals sampler_partition: pass, 5674 sinks, largest difference 0.006 ps at u_page_translator/out_tap[0]$_DFF_P_/CLK, bound 2.0 ps
    clock_arrivals bohorok_tex: pass, 3397 sinks, largest difference 0.082 ps at u_l2_miss_arbiter/g_buffer[2].entries[12]$_DFFE_PP_/CLK, bound 2.0 ps
    scan-sim: PASS
    fourstate-sim: PASS
    flat_timing func slow: PASS   (and func fast, shift slow, shift fast)
    clock: insertion 540.5 ps (at most 595), skew 81.1 ps (at most 100) over 26089 sinks
    budget: north  input  measured  409.5 ps at u_part_ne/ptw_rsp_data[17] (top slack 183.7 ps), budget 430 ps
    readback: setup worst 8.8 ps, l2_req_ready to u_l2_miss_arbiter/u_out_gate/u_icg/ENA
    check_targets: PASS

Flat setup is +8.3 ps and hold +16.5 ps at SS and +4.2 ps at FF, as in run 038. Every copy's
flat need lies within the partition's port budgets, the closest 409.5 ps against 430 ps.

Not run here: ``make signoff`` as a whole, and ``--release``. They follow at one release
commit from an empty build.
