Partition global route: clock nets round a bank
================================================

The clock tree of run 008 was taken through the new global route stage (``make grt-partition``):
M2 to M5 with the platform's 0.25 adjustment, global-route parasitics, then repair. Routing
itself was clean, but hold at FF fell from +5.0 ps on placement estimates to -109.0 ps.

.. code-block:: text

   Total          1284711        376391           29.30%             0 /  0 /  0
   grt_before_repair: setup slack at SS -35.2, hold slack at SS -85.7, at FF -109.0, tns max -72.34
   287.6  287.6   clock network delay (propagated)    (capture, FF)
   131.2  131.2   clock network delay (propagated)    (launch, FF)
   [INFO RSZ-0032] Inserted 823 hold buffers.
   grt: setup slack at SS 4.9, hold slack at SS 10.8, at FF -0.9, tns max 0.00

The late registers were the fill queue entries of bank 1 (``g_bank[1].u_queue``), clocked at up
to 410.7 ps at SS against 245.8 ps for the earliest flop. They had been placed in the 10 um
channel between the two bank columns (x 60 to 64 um), while the branch buffers of their gated
trees had been legalized to the west side of bank 0 (x 40 um). The banks block M1 to M4 and M5
runs north to south only, so a net from x 40 to x 60 cannot cross bank 0. Its route guides went
west to x 21.7 um, south to y 1.1 um, east under the banks and back north, about 140 um for a
20 um gap. The tree builder estimates such a net as a straight line, so it balanced nothing.

Fix: the channel between the bank columns gets no rows (run 010), so no flop is clocked from the
far side of a bank. Setting ``-obstruction_aware`` on the tree builder was tried first and changed
nothing, since the option is obsolete in this version and already the default.

.. list-table::
   :header-rows: 1

   * - figure
     - run 008 (placement estimates)
     - run 009 (global route)
   * - clock arrivals at SS
     - 237.5 to 287.2 ps
     - 245.8 to 410.7 ps
   * - hold at FF before repair
     - +5.0 ps
     - -109.0 ps
