Partition placement with scan_en free
=====================================

Setup repair was added after global placement, and the case analysis on ``scan_en`` was
removed in the flow so that the shift paths from QN to SI are timed for hold with the
functional ones. The RTL was the working copy of the timing changes in progress, not a
committed version, so the figures below judge the flow only.

.. code-block:: text

   [INFO RSZ-0094] Found 5112 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: ptw_req_valid$_SDFF_PN0_
                               -194.9   slack (VIOLATED)
   place: worst slack max -194.87 tns max -552822.12 worst slack min 0.17

Diagnosis
---------

With the case analysis gone, ``scan_en`` carries the partition's input budget of 533 ps and then
fans out to every SE pin and clock gate test enable, so almost every flop failed setup at the
functional period. Those paths do not exist in either mode: in the functional mode
``scan_en`` is constant, and in the shift mode its setup is timed at 10 ns. Repair spent its
passes on them.

Fix
---

The flow keeps the free ``scan_en`` but removes the setup check of paths from it
(``set_false_path -setup -from [get_ports scan_en]``), in the placement script only. Its hold
check stays, and sign-off still times it by case analysis in each mode.

.. list-table::
   :header-rows: 1

   * - figure
     - run 002
     - run 003
   * - failing setup endpoints before repair
     - 5,112
     - 297
   * - total negative slack after repair (ps)
     - -552,822
     - 0
