Top with the new grid, tree and stitching
=========================================

The top was built twice: once on the partition of the first pass of run 022 (the preview), and
once on run 022's partition. Both use the M8 rows of the new grid, the H that feeds the
partitions, the spine balanced to the partitions' mean, the stitching that keeps every partition
pin on its RTL driver, and a repair at global route without the incremental session.

.. code-block:: text

   cts: both levels at SS, insertion 521.5 ps, skew 49.4 ps
   grt_round_1: setup slack at SS -7.7, hold slack at SS 19.5, at FF 0.1, tns max -9.18
   grt_round_2: setup slack at SS -58.1, hold slack at SS 23.7, at FF 5.2, tns max -4030.94
   eco: 14 cells swapped to another threshold voltage, 19 for setup and 0 for hold
   final: setup slack at SS -52.1, hold slack at SS 15.0, at FF 2.3, tns max -1380.67

The tree stage estimates 49.4 ps of skew across both levels (115.5 ps flat in run 019). Setup is
lost at global route: each round repairs on one route and then routes the whole top afresh, and
the second fresh route moved the wires far enough that setup fell from -7.7 to -58.1 ps. The
preview, with one round, ended at -34.0 ps after extraction. The top's repair needs a route that
keeps what it was judged on; this is the next work.

Sign-off on the preview (``--only lock,equiv,rtl,grid,lvs,power,ir,drc``): equiv and rtl pass
with the new stitching, LVS passes, and DRC finds no marker outside the stock classes (52,709
stock markers in 17 rules, 173 of 864 windows). IR read 0.64% on VDD and 0.61% on VSS, but that
run loaded each partition with 0 W, so the figure leaves out the partitions' current and is not a
result. Not run: the whole sign-off of the top of run 022's partition, flat timing and the
target checks on it.
