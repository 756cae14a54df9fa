Top global route without the incremental session
================================================

The top was never repaired at global route, because its incremental route stopped in run 016:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (96, 284) usage=65535 limit=3300

An edge usage of 65535 reads as a usage below zero. On the tree-stage database of run 019 (56.75
um spine) the same repair inside ``global_route -start_incremental`` and ``-end_incremental``
completed, and so did moving a flop, swapping a master and removing 50 buffers inside a session.
The failure came back only on a rebuilt 40.28 um spine with the memory at its old place (pins off
the M4 tracks) and non-default rules taken off 64 nets, and only inside the incremental session:
the same database and repair, followed by a fresh global route, completed with no overflow in
20:39. The GCell lies over ``u_part_sw``, where M6 is the only free horizontal layer. The two
changes were made together, so which of them is needed was not separated, and no small case was
made.

The top is now repaired without the incremental session and routed afresh after it. On the
tree-stage database of run 019:

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair and a fresh route
   * - setup at SS
     - -0.3 ps
     - +2.8 ps
   * - hold at SS / FF
     - +5.2 / -3.7 ps
     - +11.1 / -1.6 ps
   * - worst slew at SS (limit 320 ps)
     - 281 ps
     - 249 ps
   * - overflow
     - 0
     - 0

A fresh route moves wires that the repair was judged on. On the first top with the balanced tree
(run 023) one round gave -19.3 ps of setup at global route and -34.0 ps after extraction, so both
levels now repair in two rounds, the second on the routes of the first (run 022).
