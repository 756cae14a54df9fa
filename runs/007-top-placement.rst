Top placement on the timing-fixed partition
===========================================

The top was placed from e90397e on the abstract of run 006 (LEF and a Liberty view per corner,
each written in a session of its own from constraints without a driving cell). The outline grows
with the partition: the die is 216.0 by 353.16 um with a 40.28 um spine, and the north and south
partitions stand 8.1 um apart.

.. code-block:: text

   outline: partitions 86.778 x 171.45 um, die 216.0 x 353.16 um
   place: before repair, SLVT 27.6%
   place: worst slack max 4.97 tns max 0.00 worst slack min 23.40, 16625 cells, Vt share % L 28.4 R 44.0 SL 27.6

.. list-table::
   :header-rows: 1

   * - figure
     - run 004 (4b64e03)
     - run 007 (e90397e)
   * - worst setup slack
     - +3.1 ps
     - +4.97 ps
   * - worst hold slack, ideal clock
     - +22.6 ps
     - +23.4 ps
   * - spine cells after placement
     - 16,591
     - 16,625
   * - die
     - 215.24 x 351.54 um
     - 216.0 x 353.16 um

The worst setup path runs from ``l2_fill_data`` into the fill buffer's input register, which has
the L2 budget of 373 ps less the derate on its clock path. Timing into and out of the partitions
rests on the placed partition's abstract, so paths inside a partition are not in these figures;
flat timing across the levels is not run yet.
