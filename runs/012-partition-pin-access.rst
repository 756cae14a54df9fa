Partition detailed route: no path to the inner banks' pins
==========================================================

The first detailed route of the partition (run 011's global route) stopped in its first pass.

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_texel_cache/bank_rdata\[241\] in worker of routeBox ( 39900 31920 ) ( 43890 35910 ).
   Failed to find a path between pin u_texel_cache/g_bank\[0\].u_bank/u_macro/wd_in[32] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_75_clk_regs in worker of routeBox ( 39900 103740 ) ( 43890 107730 ).
   Error: detail_route.tcl, 5 DRT-0255

Eleven of the twelve failures lie in route boxes from x 39.9 to 43.9 um, across the west edge of
banks 0 and 2 (x 42.228 um), where about 140 signal pins an SRAM stand on M4. The rows ended
1.08 um short of that edge, and repair had packed hold buffers into the row ends in front of the
pins. The outer banks, which face the empty channel, routed. The stage failed the same way with
filler placed before routing and with none, so fill was not the cause. Filler now goes in after
routing, plain ``FILLER`` cells only, whose only metal is the rails.

Fix: rows stop 4.32 um short of every macro side (``pin_halo``), and 1.08 um above and below.
Every macro side that faces rows carries that macro's pins. The row area lost is about 450 um2.
