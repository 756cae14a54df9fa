First top placement
===================

The top was placed for the first time on the partition of run 003, from its abstract: the LEF
and one Liberty view a corner (slow, fast, typical), each written in its own session from
constraints without the port driver. The floorplan derives the spine from three needs and
places the four partitions in mirrored pairs, the memory above the foot and every top pin on
the south edge. The spine's flops were swapped to SDFH and stitched into the eight core chains
ahead of the partition chains, and the reg_clk flops into chain 8, with every synchronizer's
first stage followed by its own second stage.

.. code-block:: text

   outline: spine needs 40.3 um for 597 pins, 21.6 um for 2092 um2 of cells and 1404 um2 of memory, 36.7 um for the memory
   outline: partitions 86.4 x 170.64 um, die 215.244 x 351.54 um
   pins: 597 at a 0.064 um step
   scan: 3482 flops swapped to SDFH
   scan: chain 0 of 424 spine flops into u_part_sw/scan_in[0]
   scan: chain 8 of 90 reg_clk flops
   worst slack max -79.06
   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   place: worst slack max 3.08 tns max 0.00 worst slack min 22.64, 16591 cells, Vt share % L 28.5 R 43.9 SL 27.6

Diagnosis
---------

The spine is set by its pins: 597 pins, half on M5 and half on M7 at two M7 tracks a pin, need
40.3 um, more than the cells (21.6 um at 54%) or the memory with logic either side (36.7 um).
The die is therefore 215.2 by 351.5 um. It is taller than the plan's 328 um because the
partition is, and about as wide, because the spine is narrower than the plan's 56 um.

The worst paths after repair run from the ready inputs at the foot into the credit and
request-state registers (``l2_req_ready`` to ``u_l2_pagetable_cache/need_send[3]``, +3.1 ps,
and ``shd_res_ready`` to ``u_result_collector/res_credit[3]``, +3.2 ps). ``l2_req_ready``
arrives with 225 ps of slew at its first gate, because one port drives three loads across the
foot. Paths inside the partitions are timed by the abstract only.

The first attempt stopped in the stitching (``synchronizer stage
u_register_file/u_running_sync/stage1$_DFF_P_ has no second stage``): synthesis names the second
stage after the module's output (``q``), so it is now found by connection, as the flop whose D
the first stage drives. The second attempt put only 11 flops into the reg_clk chain, because the
timer's names of the bus registers carry escaped brackets; a flop's domain is now traced from
its clock pin back to the clock port through gates and buffers, which gives 90.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - worst setup slack (ps)
     - -79.1
     - +3.1
   * - total negative slack (ps)
     - -283
     - 0
   * - worst hold slack, ideal clock (ps)
     - not reported
     - +22.6
   * - SLVT share of the spine's cells
     - 27.6%
     - 27.6%

Not checked: timing inside the partitions at the top (flat timing), the clock tree, and the
shift mode. Every figure here rests on the partition's abstract from placement, so it is an
estimate.
