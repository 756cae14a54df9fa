Partition without rows in the bank channel
==========================================

The floorplan now removes the rows in the channel between the bank columns (``cut_rows`` with a
minimum row width just above the channel's), and the flow was rerun from the floorplan through
global route. 2,013 cells (1,404 um2, including 394 flops) had stood in the channel in run 006.

.. code-block:: text

   [INFO ODB-0303] The initial 627 rows (982509 sites) were cut with 6 shapes for a total of 627 rows (679859 sites).
   place: worst slack max 59.59 tns max 0.00 worst slack min 1.09, 25507 cells
   cts: insertion at SS over 5674 sinks, min 238.9 max 352.0 mean 276.9 ps, spread 113.1 ps
   cts: memory clock arrivals at SS 297.3 326.9 347.0 277.4 283.2 307.4 ps
   grt_before_repair: setup slack at SS 20.1, hold slack at SS -14.0, at FF -60.6, tns max 0.00
   fast: 87 violating hold endpoints
     fast 8 worst -60.6 u_texel_cache/g_bank[*].u_bank/u_macro/addr_in[*]
     fast 61 worst -58.8 u_texel_cache/g_bank[*].u_bank/u_macro/wd_in[*]
   mem u_texel_cache/g_bank[1].u_bank/u_macro/clk 428.1

Setup at global route improved from -35.2 to +20.1 ps before repair, and the FF hold misses fell
from 413 to 87 endpoints. Of those, 69 were the inputs of bank 1, whose clock pin faces the
channel and was hung on a leaf buffer west of bank 0: its net took the same way round and
clocked the bank at 428.1 ps, 150 ps after the flops that drive it.

Hold repair on global-route parasitics then ran at about one iteration a minute, because each
hold buffer rerouted its neighbourhood (``grt::GlobalRouter::updateDirtyRoutes`` under
``rsz::RepairHold::makeHoldDelay``), and was stopped after 20 minutes. The same repair outside
incremental routing, on the same parasitics, was tried as well and was just as slow.

Fix (run 011): a memory whose clock pin lies more than 6 um from any row gets a clock buffer of
its own in the nearest row in line with the pin, at the channel's mouth, fed from two levels
above the leaves there.
