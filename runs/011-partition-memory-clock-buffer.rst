Partition clock buffer for the bank in the channel
==================================================

Bank 1's clock pin is 43 um up the channel from the row below the banks. The tree stage now
places ``clkbuf_memory_0`` there and feeds it from ``clknet_3_2_0_clk_regs``, two levels above
the leaves. The other five memories stay on their nearest leaf.

.. code-block:: text

   cts: u_texel_cache/g_bank\[1\].u_bank/u_macro clock on clkbuf_memory_0 at 69.0 19.2, 43.0 um from the pin, fed from clknet_3_2_0_clk_regs
   cts: memory clock arrivals at SS 297.3 313.1 267.6 277.4 283.2 313.9 ps
   cts: 5139 hold buffers, 8.11% of cell area, SLVT 22.0%
   grt_before_repair: setup slack at SS 8.4, hold slack at SS -9.0, at FF -20.0, tns max 0.00
   [INFO RSZ-0046] Found 421 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 444 hold buffers.
   grt: setup slack at SS -31.8, hold slack at SS 12.5, at FF -7.4, tns max -31.79

.. list-table::
   :header-rows: 1

   * - figure
     - run 010
     - run 011
   * - bank 1 clock at SS (tree stage estimate)
     - 347.0 ps
     - 267.6 ps
   * - hold at FF before repair, global route
     - -60.6 ps
     - -20.0 ps
   * - setup at SS after repair, global route
     - not reached
     - -31.8 ps

The worst setup path after repair runs from the bank 1 queue's head pointer to bank 1's
``wd_in[42]``. The head flop (``SDFHx1``) drives 12.8 fF with a 167.5 ps slew, and the bank is now
clocked early, 41 ps before the launching flop. Setup is left to the routed database's ECO stage.

Still open: the fill queue entries 2 and 3 of bank 1 are clocked at 380 to 404 ps, against 240 to
320 ps for the other flops. Without the channel their 74 flops an entry were placed on both sides
of bank 0 (x 22 to 41 um and x 50 to 80 um south of the banks), and the branch nets of their gated
trees still run round the bank. This alone takes the partition's spread of arrivals past 100 ps.
