Top global route: the spine beside its SRAM
============================================

Trials of the top on a view of the partition's global-route database (separate build folder, the
flow's own stages) reached global route with the 40.28 um spine of run 007. The router spent 23
extra passes removing overflow, and the nets beside the spine's SRAM came out round the die:

.. code-block:: text

   Total          4026590        684701           17.00%             0 /  0 /  0
   grt_before_repair: setup slack at SS -617.5 ...
   6   73.4  627.6   85.3  945.0 v u_l2_pagetable_cache/_2515_/Y (NOR2x1_ASAP7_75t_SL)
   net u_l2_pagetable_cache/_0769_: driver at (99.3, 113.7), loads at (95.6, 58.1)
   guides bbox 48.45 0.0 106.59 174.42
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (170, 267) usage=65535 limit=3300

The SRAM (16.72 um wide) stood in the middle of the spine with about 10 um either side. The strip
on its west side carries its 300 pins, the south-west partition's pins and part of the buses to
the north partitions, while M2 to M5 end at the partitions' edges. The incremental route of the
repair then stopped with an edge usage of 65535 (GRT-0228), also with the tree's non-default rules
removed.

Fix: the spine gives the SRAM 20 um either side, which sets it at 56.75 um and the die at
232.47 x 353.16 um. The top keeps the repair of its tree stage and is not repaired at global
route, since the incremental route fails there.

.. list-table::
   :header-rows: 1

   * - figure
     - spine 40.28 um
     - spine 56.75 um
   * - overflow passes at global route
     - 23
     - 6
   * - setup at SS after global route, before repair
     - -617.5 ps
     - -2.5 ps
   * - hold at FF after global route
     - -62.3 ps
     - -1.9 ps

The same trials found the partitions' pins 12 nm off the top's M4 tracks (run 015) and 104
unloaded buffers on the fill return's unread page-table copy of the fill data, which the top's
floorplan now removes.
