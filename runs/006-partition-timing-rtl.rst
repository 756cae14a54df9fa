Partition placement after the RTL timing changes
================================================

Run 003 closed setup at placement only through repair, and its paths before repair were up to
353 ps short. The RTL was changed at the causes that the paths showed: the page translator's
output tap now comes from a head register, the regroup buffer registers an incoming tap before
matching it and keeps each entry's match against the last issued page in a register, each unit
takes its own registered copy of the internal reset, and the depth filter stages the texel with
its slot's compare fields before comparing (one added cycle, 19 of 22). ``REGROUP_DEPTH`` went
from 16 to 15 (run 005). The partition was rebuilt from e90397e with the stages of run 003.

.. code-block:: text

   outline: cells 3537.66 um2, 5668 flops, scan +413.20 um2, placed cells 4503.98 um2, macros 3228.18 um2
   outline: core 14318.8 um2 at 54.0% is 84.618 x 169.29 um
   place: before repair, SLVT 27.5%
   place: worst slack max 71.09 tns max 0.00 worst slack min 2.62, 25517 cells, Vt share % L 26.9 R 45.6 SL 27.5

.. list-table::
   :header-rows: 1

   * - figure
     - run 003 (4b64e03)
     - run 006 (e90397e)
   * - worst setup slack before repair
     - -353.5 ps
     - +71.1 ps
   * - worst setup slack after repair
     - +1.7 ps
     - +71.1 ps (nothing to repair)
   * - worst hold slack, ideal clock
     - -1.7 ps
     - +2.6 ps
   * - cells after placement
     - 25,892
     - 25,517
   * - SLVT share
     - 26.3%
     - 27.5%
   * - die
     - 86.40 x 170.64 um
     - 86.78 x 171.45 um

The worst setup path is now at the boundary, from ``lk_data`` into its register. The figures are
at placement with estimated parasitics and ideal clocks. The clock tree's derate on the split
clock paths (about 0.10 of the insertion delay, 58 ps at the planned 575 ps) is still to come, so
paths near +70 ps are the ones to watch. The SRAM timing uses typical views with a 10% derate,
so figures through the memories are estimates.
