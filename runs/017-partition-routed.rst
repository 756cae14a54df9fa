Partition routed
================

The partition was taken from synthesis to GDS with the fixes of runs 009 to 015: no rows in the
bank channel, rows 4.32 um short of the macro sides, SRAM origins on a 2.16 um grid from the die's
origin and clear of M3 and M5 tracks and of the routing grid's edges, a clock buffer for bank 1
at the channel's mouth, port buffers, and 100 um wire segments.

.. code-block:: text

   place: worst slack max 13.61 tns max 0.00 worst slack min 21.56, 26075 cells
   cts: insertion at SS over 5674 sinks, min 242.4 max 318.2 mean 275.9 ps, spread 75.8 ps
   cts: 4811 hold buffers, 7.59% of cell area, SLVT 21.9%
   grt: setup slack at SS 7.9, hold slack at SS 20.3, at FF 3.1, tns max 0.00
   [INFO DRT-0199]   Number of violations = 9232.
   [INFO DRT-0199]   Number of violations = 1177.
   [INFO DRT-0199]   Number of violations = 776.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 220378 um.

On the extracted parasitics, read back into the timer, setup at SS is +30.8 ps and hold is
+17.6 ps at SS and +1.5 ps at FF. Clock arrivals at SS run from 228.3 to 304.9 ps (mean 261.6 ps)
over the 5,668 flops and six SRAMs.

The final and ECO stages first timed the design without its extracted parasitics, because the
timer reads them only from a SPEF: they reported +153.3 ps of setup and -20.3 ps of hold on the
``fill_data`` port registers. The ECO stage inserted 12 buffers on that false picture, legalized
1,971 nets' cells and stopped at its incremental global route (GRT-0116). Both stages now read
the written SPEF back. The ECO stage is left out of the chain, since the routed database meets
timing on its own extraction.

Not checked here: sign-off's own extraction and timing (run 018).
