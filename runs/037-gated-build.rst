Run 037: first whole build with the SRAM, fill-word and reply clock gates
========================================================================

``make signoff NUM_CORES=6`` ran from an empty build at 2395d34. The top's tree stage of that
commit had the fault that stopped run 036, so the checkout was moved to ea9b70c while the
partition was in detailed routing. That commit changes only ``cts_top.tcl`` and the review
table, so the partition's stages are those of 2395d34. The run took 2 h 6 min and ended
``rc=2``::

    SIGNOFF FAIL sampler_partition (not signed off): 27 passed; failed: clocks, record
    SIGNOFF FAIL bohorok_tex (not signed off): 28 passed; failed: levels, record
    scan-sim: FAIL (sampler_partition bohorok_tex rewired)
    fourstate-sim: PASS
    flat_timing func slow: PASS   (and func fast, shift slow, shift fast)
    check_targets: PASS

``record`` fails on the power, as it must before the new figures are recorded (19.484 mW
against the recorded 34.617 mW, and 86.978 mW against 150.48 mW). ``levels`` at the top fails
because the partition did.

Clock slew
----------

::

    fail slew/func/TT: 60.919 ps (at most 60), u_texel_cache/g_bank[1].u_queue/g_entry[3].stored_word[24]$_DFF_P_/CLK; 2 of 5668 pins over

The leaf that drives bank 1's fill-queue entry 3 stood at (29.6, 12.5) um beside a dummy load
of the tree builder (``clkload66``, an ``INVx3``), and its ten flops lay at x = 39.0 to 52.5 um.
The tree stage moves a leaf to its flops only when it drives flops alone, so the dummy load kept
this one at its branch point. The leaf now moves with its dummy loads. The ECO also gained a
clock-slew step; tried on this run's routed partition it swapped that leaf to SLVT and took the
pin from 65.3 to 62.8 ps at SS.

Scan simulation
---------------

::

    scan: no model gives the direction of ICGx4_ASAP7_75t_L pin ENA

The scan simulation models cells from their Liberty, and the clock gate by hand, for
``ICGx1`` only. The memories' gates are ``ICGx4``, so every size that the netlists use now takes
that model under its own name. Run again on this build, scan-sim passed: four partition chains
of 1,417 flops each, and the deliberately rewired partition failed as it must.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - partition
     - top
   * - setup at SS
     - +8.1 ps
     - +5.6 ps (``l2_req_ready`` to the miss arbiter's output gate)
   * - hold at SS / FF
     - +14.1 / +3.3 ps
     - +13.5 / +4.8 ps
   * - power at the workload (TT)
     - 19.48 mW (macros 11.99, sequential 3.30, clock 2.27)
     - 86.98 mW
   * - IR drop
     - 0.32%
     - 0.72%

The top's ECO ended at +6.2 ps in its own timing, short of its 8 ps margin after three useful-skew
trials that each lost hold. Flat timing reads +5.6 ps at SS in ``func``, the top's own path,
which is sign-off's figure on the views. Out of the copies the worst flat setup is +70.2 ps
(``u_part_se/res_valid``). Insertion is 537.1 ps and skew 74.7 ps over 26,089 sinks. The
partitions' registers sit at means of 499.3 to 503.7 ps and the spine's at 492.4 ps.

Not run
-------

``--record`` and ``--release`` were not run on this build.
