First partition placement
=========================

The partition went through synthesis, floorplan, grid, scan swap and global placement with
scan stitching and electrical repair, but without timing repair. Timing was taken at the slow
corner with the constraints' derates and uncertainty, wires estimated from placement.

.. code-block:: text

   Design area 7194 um^2 51% utilization.
   place: worst slack max -320.69 tns max -36460.21

Diagnosis
---------

The placement had no timing repair, so the slack is that of the synthesized logic on placed
wires. The worst paths lie in the partition's RTL, and are being shortened there. The setup
report of this run was overwritten by later runs, so its paths are not quoted. The outline is
set by the synthesized area at 54% and came out larger than the plan's 80 by 160 um, so the
top grows with it.

Fix
---

The RTL paths are being shortened by their owners. The placement stage gets setup repair after
global placement (run 003).

.. list-table::
   :header-rows: 1

   * - figure
     - run 001
   * - worst setup slack (ps)
     - -320.7
   * - total negative slack (ps)
     - -36,460
   * - cells after synthesis
     - 25,558
   * - utilization
     - 51%

Not checked: hold, which is left to the stages after the clock tree.
