Top clock tree on a trial view of the partition
================================================

To try the top's clock tree before the partition was routed, its timing views were written from
run 011's global-route database (global-route parasitics, tree built) and the top was taken from
floorplan to clock tree in a separate build folder. The tree stage is the partition's, with only
the ``fakeram`` clock pins taken off the tree, so the partitions' ``clk`` pins are sinks.

.. code-block:: text

   max_clock_tree_path 354.6 (rise) 363.1 (fall) ps in the partition's slow view
   cts: u_part_ne/clk arrival at SS 245.6 ps
   cts: u_part_nw/clk arrival at SS 244.0 ps
   cts: u_part_se/clk arrival at SS 237.3 ps
   cts: u_part_sw/clk arrival at SS 238.1 ps
   cts: insertion at SS over 3483 sinks, min 214.0 max 646.7 mean 606.1 ps, spread 432.7 ps
   cts: setup slack at SS -250.5, hold slack at SS 10.5, at FF 8.1
   cts: 4145 hold buffers, 10.10% of cell area, SLVT 21.7%

The four partition pins are clocked within 8.3 ps of each other. The tree builder balanced the
spine's registers against the partitions' inner registers, using the view's clock-tree path, so
the spine's registers sit at a mean of 606.1 ps and its SRAM at 646.7 ps. That is past the 595 ps
limit, because the partition's view carries the late fill-queue entries of run 011.

The -250.5 ps was on ``rst_n`` and ``reg_rst_n``: their input delays counted from the tree's mean
arrival, which adds about 618 ps to the launch, while their ``set_max_delay -ignore_clock_latency``
bound takes no latency off the capture. The reset delays now count from the clock edge at the pin.

Not checked: the view came from global-route parasitics, and nothing of this top was routed.
