Partition clock tree
====================

The placed partition of run 006 was given its clock tree by the new clock tree stage
(``make cts-partition``). The tree starts at the ``clk`` pin, which is at the middle of the west
edge (y = 85.74 um of 171.45 um), and is built of LVT ``BUFx12`` buffers with clock wires
estimated at the M5 RC. The six SRAM clock pins are disconnected before the tree is built and
then joined to the nearest leaf net that drives flops from ``clk`` without a clock gate. Both
Liberty sets are read in one session (SS and FF, the SRAMs' typical view at both), the
constraints are read again with ``clock_tree_built`` set, and setup repair is followed by hold
repair with a 10 ps margin at both corners, with SLVT barred for hold buffers. Parasitics are
placement estimates. The stage took 81 s on 4 threads.

.. code-block:: text

   [INFO CTS-0008] TritonCTS found 61 clock nets.
   cts: u_texel_cache/g_bank\[3\].u_bank/u_macro clock on clkbuf_leaf_117_clk_regs, 3.7 um away
   cts: u_page_translator/u_table/u_macro clock on clkbuf_leaf_104_clk_regs, 12.7 um away
   worst slack max -18.34
   worst slack min -58.97
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 4067 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4384 hold buffers.
   cts: insertion at SS over 5674 sinks, min 237.5 max 287.2 mean 261.1 ps, spread 49.7 ps
   cts: memory clock arrivals at SS 275.6 270.8 274.4 256.0 266.8 284.6 ps
   cts: setup slack at SS 32.0, hold slack at SS 11.4, at FF 5.0
   cts: 4384 hold buffers, 7.00% of cell area, SLVT 22.6%

.. list-table::
   :header-rows: 1

   * - figure
     - run 006 (placement, ideal clock)
     - run 008 (clock tree)
   * - worst setup slack at SS
     - +71.1 ps
     - +32.0 ps (-18.3 ps before repair)
   * - worst hold slack
     - +2.6 ps at SS
     - +11.4 ps at SS, +5.0 ps at FF
   * - insertion at SS, min / max / mean
     - none
     - 237.5 / 287.2 / 261.1 ps
   * - spread of arrivals at SS
     - none
     - 49.7 ps
   * - hold buffers
     - none
     - 4,384 (7.0% of cell area)
   * - cells
     - 25,517
     - 31,079
   * - cell area without the SRAMs
     - 4,112 um2
     - 4,639 um2
   * - SLVT share
     - 27.5%
     - 22.6%

Insertion is the late arrival at SS, with the 5% derate, at each of the 5,668 flop and six SRAM
clock pins. The SRAMs are clocked at 256.0 to 284.6 ps, inside the flops' range, so none of
them runs early. The tree holds 303 ``BUFx12`` buffers, 4 delay buffers and 488 dummy loads, all
LVT. The SS skew that ``report_clock_skew`` prints (164.4 ps) is between a register and the clock
pin of a clock gate, whose clock arrives ahead of its registers by construction. The FF hold skew
(-60.6 ps, with uncertainty and pessimism removal) pairs a register clocked at 122.5 ps with the
tag SRAM at 166.6 ps.

The two setup misses after the tree were closed by one Vt swap. The worst setup path is the
clock gating check at ``u_page_translator/g_queue[1].u_queue_gate/u_icg`` (ENA). Most of the hold
buffers are on scan links: 2,260 drive an SI pin and 893 drive another hold buffer, against 364
on D pins and 80 on SRAM inputs. Legalization after repair took 5 ps off the FF hold slack, so
the worst FF path (``fill_data[107]`` into its boundary register) keeps 5.0 ps of the 10 ps
margin. A run with the HB delay cells allowed for hold repair needed 3,295 buffers, but they
took 7.34% of cell area and left setup at +11.3 ps, so they stay barred.

Not checked or still open:

* Parasitics are placement estimates. No route has been made, so the clock wires are not yet
  assigned to M5 to M7 and the 330 ps limit is met only on estimates.
* SRAM timing uses the typical view at both corners, so figures through the SRAMs are estimates.
* The FF and SS RVT ``SIMPLE`` libraries differ in a few arcs (28 ``STA-1111`` warnings on
  ``XOR2``, ``XNOR2`` and ``HAxp5``). Arcs that only the FF library has are not timed at FF.
* The timing views for the top are still written from the placed database, without the tree.
* Neither the CI log check nor ``signoff`` was run on this database.
