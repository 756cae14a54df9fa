Partition with the balanced tree and the flat budgets
=====================================================

The partition was rebuilt on the RTL without the unloaded drain outputs, against the budgets of
run 021, with the balanced clock tree (leaf clusters within 30 um) and two rounds of repair at
global route. The ECO stage found nothing to repair.

.. code-block:: text

   cts: balance added 78 delay buffers and fed 40 nodes from a level higher
   cts: insertion at SS over 5674 sinks, min 259.2 max 302.4 mean 279.3 ps, spread 43.2 ps
   cts: 4531 hold buffers, 7.27% of cell area, SLVT 22.3%
   grt_round_1: setup slack at SS 2.2, hold slack at SS 21.1, at FF -3.7, tns max 0.00
   grt_round_2: setup slack at SS 0.3, hold slack at SS 26.0, at FF 13.5, tns max 0.00
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 cells swapped to another threshold voltage, 0 for setup and 0 for hold
   final: setup slack at SS 11.5, hold slack at SS 19.6, at FF 9.7, tns max 0.00

On extracted parasitics the clock pins sit from 244.8 to 290.0 ps (45.2 ps, mean 265.6 ps; SRAMs
247.9 to 262.4 ps), against 228.3 to 304.9 ps (76.6 ps) in run 017. A first pass of this run
with the stock 50 um leaf clusters and one repair round ended at -2.7 ps of hold at FF on two
``fill_data`` inputs; one round had left -7.3 ps at global route.

Sign-off (``signoff run``, whole): every check passes but two. The ``res_*`` outputs now pass
against 590 ps (setup +8.8 ps). ``clocks`` fails on the slew at TT of 15 clock pins of bank 1's
fill-queue entry 1, 128.4 ps against 60 ps, whose leaf net spans about 34 by 33 um; the smaller
leaf clusters did not split it. ``record`` fails because ``runs/signoff.csv`` still holds run
018's figures, and ``--record`` was not run.

.. code-block:: text

   fail slew/func/TT: 128.43 ps (at most 60), u_texel_cache/g_bank[1].u_queue/g_entry[1].stored_word[27]$_DFF_P_/CLK; 15 of 5668 pins over
   SIGNOFF FAIL sampler_partition (not signed off): 27 passed; failed: clocks, record
