Run 041: first make signoff of release 1.2, stopped at the ECO's GDS
====================================================================

``make signoff NUM_CORES=12`` ran in a fresh clone at bab44f7 from an empty build, from 23:31
to 00:46 (1 h 15 min). Release 1.1's part passed in full::

    SIGNOFF PASS sampler_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bohorok_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan-sim: PASS
    fourstate-sim: PASS
    flat_timing func slow: PASS   (and func fast, shift slow, shift fast)
    check_targets: PASS

Both levels' final DEF, netlist and SPEF equal run 038's apart from their dates, at 12 threads
where run 038 ran 6, so release 1.1's scripts rebuild its databases unchanged.

The ECO's partition stages ran, and its GDS stream stopped::

    tee: .../build/eco1/sampler_partition/orfs/logs/asap7/sampler_partition/base/6_1_merge.log: No such file or directory
    make[3]: *** [Makefile:681: do-gds-merged] Error 1

The flow's stream writes its log into the work folder's log tree, which only the ECO's
synthesis had made on the development build (run 040), where synthesis ran first. In
``make signoff`` the views came first, in one sub-make with the sources and synthesis, so the
failure left those unmade too, and both ECO sign-off runs and every ECO check failed on missing
files (``rc=2``).

Fix (4073f02): the ECO's GDS rules make the log folder, and the recipe makes the sources, the
synthesis and the views in separate steps, synthesis first. The ECO part of the recipe was then
run again on this build with the fix, and a new ``make signoff`` started from an empty build
(run 042).

ECO part again, on this build
-----------------------------

With the fix pulled into the run's clone, the ECO part of the recipe ran on the same build at
4 threads: the patched sources, their synthesis, ``make eco1-views``, both ECO sign-off runs and
``make eco1-checks``::

    SIGNOFF PASS sampler_partition_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bohorok_tex_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    supply_wiring: pass, 2 nets, 30413 shapes identical, 7 via definitions identical, 399026 instance pins as expected
    supply_wiring: pass, 2 nets, 69532 shapes identical, 14 via definitions identical, 1089232 instance pins as expected
    clock_arrivals sampler_partition: pass, 5674 sinks, largest difference 0.006 ps
    clock_arrivals bohorok_tex: pass, 3397 sinks, largest difference 0.082 ps
    scan-sim: PASS
    fourstate-sim: PASS
    flat_timing func slow: PASS   (and func fast, shift slow, shift fast)
    clock: insertion 540.5 ps (at most 595), skew 81.1 ps (at most 100) over 26089 sinks
    budget: north  input  measured  409.5 ps at u_part_ne/ptw_rsp_data[17] (top slack 183.7 ps), budget 430 ps
    readback: setup worst 8.8 ps, l2_req_ready to u_l2_miss_arbiter/u_out_gate/u_icg/ENA
    check_targets: PASS

The ECO's figures equal run 040's: setup +8.3 ps and +8.8 ps, hold at FF +4.3 ps and +4.2 ps,
power 19.49 and 86.98 mW, cells added 1 and 3, removed 2 and 0, moved 0, nets rerouted 5 and 7,
mutants 30 of 30 and 20 of 20 at both configurations. This is not the clean run that the release
needs, since the build was made by two invocations at two commits.
