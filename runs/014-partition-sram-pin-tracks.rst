Partition detailed route: SRAM pins under M3 tracks
===================================================

With the rows 4.32 um short of the macro sides (run 012's fix), the detailed route failed again in
the same place, so crowding at the row ends was not the cause.

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_texel_cache/g_bank\[2\].wdata\[58\] in worker of routeBox ( 39900 95760 ) ( 43890 99750 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_66_clk_regs in worker of routeBox ( 39900 103740 ) ( 43890 107730 ).

The SRAM pins are 24 nm squares on M4 at the macro's west edge, inside the macro's M4
obstruction. The inner banks stood at x = 42.228 um, so the M3 track at 42.249 um (tracks at
9 + 36n nm) crossed every pin, while the outer banks at 68.958 um have no M3 or M5 track across
theirs. Moving the inner banks by 0.27 um in a scratch copy of the global-route database let all
their pins route, and the failures moved to the page-table SRAM at 77.328 um, whose pins an M3
track also crosses.

Fix: the floorplan moves each SRAM west by whole sites until neither an M3 nor an M5 track
crosses its pin edge, reading the track grids from the database. The SRAMs now stand at
x = 42.174 (inner banks), 68.958 (outer banks), 79.326 (tag) and 77.166 um (page table). The
top applies the same rule to its SRAM.

With that, the first passes routed every pin, but in the third pass the router left one net
without a path:

.. code-block:: text

   Failed to find a path between pin  and source aps:
   ( 420 502 3 ) (Idx) / ( 68970 105396 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_121_clk_regs in worker of routeBox ( 68970 104880 ) ( 72960 108870 ).

The access point of bank 3's clock pin lay on the west edge of that pass's worker. The detailed
route now runs with another rip-up seed (``-or_seed 3``).
