ECO stage by threshold-voltage swaps
====================================

The ECO stage of run 017 repaired on the routed database with new buffers, an incremental global
route and a detailed route of the touched nets. It was rebuilt and tried again on copies of the
routed databases of runs 017 (partition) and 019 (top), with unchanged cells locked around
legalization and only the touched nets rerouted. Extraction itself was found to rewrite every
wire in path order and drop the router's patches, which is what made the top's detailed route
of run 019 grow to 185,349 faults in its first pass. Each wire is now copied into its net's
global wire before extraction and put back afterwards, and the DEF after that round trip is
byte-identical on both levels.

The detailed route still did not converge on the partition. Read back, the routed database
shows 347 faults (234 end-of-line keep-out, 58 metal spacing, 24 corner spacing, 22 end-of-line
spacing, 9 minimum width, on 136 nets, mostly M2 and M3) to the router's own check, although the
route log ends at 0 and sign-off's DRC of the GDS passes. Any route on this database starts from
those faults, and the router did not clear them in place:

.. code-block:: text

   [ERROR DRT-1231] Pin u_depth_filter/g_slot\[4\].depth\[12\]$_DFF_P_/SE does not have access point
   (after 43:47 and 12.9 GB, 16 nets touched)

A third try that also rerouted the 136 nets was stopped by the system at about 33 GB.

The stage now changes no metal. Every cell of the kit comes in three threshold voltages on one
layout, so a swap moves no pin and needs no wire. Setup is repaired by swaps toward SLVT on the
worst paths at SS, keeping 10 ps of hold on the swapped cell, and hold by swaps toward RVT on the
worst paths at FF, keeping 20 ps of setup. The resizer's own threshold-voltage move was tried
first and stopped with a segmentation fault on extracted parasitics (``rsz::VTSwapSpeedMove``),
so the swaps are made by the script. The stage fails if any cell was added, removed or resized.

On the routed partition of run 017, timed against the budgets of run 021:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup at SS
     - -8.9 ps (``res_data[16]``)
     - +6.6 ps
   * - hold at SS / FF
     - +17.6 / +1.5 ps
     - +17.6 / +1.5 ps
   * - cells swapped
     - 
     - 2

A miss that needs a buffer or a resize is left to the global route stage, which now repairs in
two rounds (run 022). Not checked here: the hold branch, which found no miss on this database.
