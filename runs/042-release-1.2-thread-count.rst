Run 042: make signoff at 10 threads, the top's global route differs
==================================================================

``make signoff NUM_CORES=10`` was started at 01:01 in a fresh clone at 4073f02 from an empty
build. It was stopped during the ECO part, once its top had failed.
Up to the top's sign-off it gave::

    SIGNOFF PASS sampler_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  slack        35 of 36 items passed, 88 s
            fail setup/func/SS: -0.003204 ns (at least 0), shd_res_ready to u_result_collector/g_buffer[0].u_buffer_gate/u_icg/ENA; 1 of 8808 endpoints miss, by 0.003204 ns in all
    SIGNOFF FAIL bohorok_tex (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

The partition's final DEF equals run 038's (6 threads) and run 041's (12 threads). The top's
does not. The stages agree up to the clock tree and part at the top's global route, the stage
that routes afresh after each repair round:

.. list-table::
   :header-rows: 1

   * - top stage, flow's figures at SS
     - run 041, 12 threads (as run 038, 6 threads)
     - run 042, 10 threads
   * - tree (``cts``)
     - -0.4 ps
     - -0.4 ps
   * - global route (``grt``)
     - -5.7 ps, TNS -8.2 ps, FF hold +5.4 ps
     - -12.3 ps, TNS -24.4 ps, FF hold +3.4 ps
   * - ECO (``eco_after``)
     - +9.8 ps
     - +0.5 ps, with two clock buffers slowed above 382 and 851 registers
   * - final
     - +8.7 ps
     - -3.2 ps

So the top's result depends on the thread count of its global route stage: 6 and 12 threads
gave equal databases, 10 did not, where run 032 had found 4 and 6 equal. This may be what parted
on the other machine in release 1.0 (-3.0 ps at SS at the top, on another gate enable), but it
is not shown. The ECO stage's last figure (+0.5 ps) and the final stage's (-3.2 ps) differ by
3.7 ps on this database, where runs 033 to 041 agreed. Neither is traced. The release run must
use the thread count of the recorded runs (``NUM_CORES=6``, the Makefile's default, or 12).
