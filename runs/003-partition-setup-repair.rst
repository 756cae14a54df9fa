Partition placement with setup repair
=====================================

The partition was rebuilt from the committed RTL (4b64e03) with setup repair after global
placement. Repair runs twice: first with SLVT barred, then with it allowed for what LVT and RVT
leave. ``scan_en`` is free, with the setup check of its own paths removed (run 002).

.. code-block:: text

   outline: core 14190.5 um2 at 54.0% is 84.24 x 168.48 um
   worst slack max -353.52
   tns max -33938.19
   [INFO RSZ-0094] Found 297 endpoints with setup violations.
   [INFO RSZ-0051] Resized 361 instances: 139 up, 0 up match, 0 down, 222 VT
   place: after LVT and RVT repair, SLVT 26.3%
   place: worst slack max 1.66 tns max 0.00 worst slack min -1.74, 25892 cells, Vt share % L 25.6 R 48.1 SL 26.3

The worst path after repair runs from a texel register of the texel cache through the depth
filter's FP32 compare into a weight register (828 ps of data arrival at the slow corner, ideal
clock).

Diagnosis
---------

The first repair round, on LVT and RVT cells only, closed setup, so the second round had nothing
to do and the SLVT share stayed at the 26% that synthesis chose. The remaining hold miss of
1.7 ps is at the lookup inputs (``lk_data`` into its boundary register) and is left to hold
repair after the clock tree.

The CI log check then failed on the grid stage of this run: 55 ``PDN-0110`` warnings ("No via
inserted between M4 and M5") on VSS at x = 77.0 um, where the M5 strap pair crossed the west side
of the page-table memory (x = 76.95 um) and met its M4 supply pins in a 42 nm sliver. The grid
script now moves the strap pairs along their 5.4 um pitch until every pair stands 0.2 um clear
of every memory side (offset 0.57 um in place of 0.3). The stages were rerun, the grid log is
clean and the placement figures are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - run 001
     - run 003
   * - worst setup slack (ps)
     - -320.7
     - +1.7
   * - total negative slack (ps)
     - -36,460
     - 0
   * - worst hold slack (ps)
     - not reported
     - -1.7
   * - cells after placement
     - 25,609
     - 25,892
   * - SLVT share
     - not reported
     - 26.3%
   * - design area with memories (um2)
     - 7,194
     - 7,280
   * - utilization
     - 51%
     - 51%

Not checked here: timing with a clock tree and extracted parasitics, and the shift mode.
