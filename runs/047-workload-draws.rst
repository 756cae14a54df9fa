Run 047: the sustained workload over 32 draws at three regroup depths
=====================================================================

RTL only, no layout. ``make workload-draws DEPTHS="14 15 16" NUM_CORES=12`` built the top-level
bench with Verilator once for each ``REGROUP_DEPTH`` (the partition's parameter set in a copy of
``sampler_partition.sv``) and ran ``+test=workload`` at seeds 0 to 31 on each, on the RTL of
9f4ab94 and the testbench of 7eb1fac. Seed 0 leaves the bench's generator as it is, so it is the
draw that the sign-off bench run judges. It took 2 min 58 s (three builds of about 56 s, then
0.6 s a run). The same command at fd83bb7, where the script was committed, gave the same
figure at every depth and seed. Every run ended with BENCH PASS, the fallback stream alone
included::

    depth 14: 32 draws, lowest 0.9879, median 0.9897, highest 0.9910, 23 below 0.99
    depth 15: 32 draws, lowest 0.9891, median 0.9907, highest 0.9925, 8 below 0.99
    depth 16: 32 draws, lowest 0.9896, median 0.9914, highest 0.9930, 2 below 0.99

.. list-table::
   :header-rows: 1

   * - depth
     - seed 0
     - draws below 0.99
     - line misses of the whole test
   * - 14
     - 0.9896
     - seeds 0, 2, 3, 5, 7 to 13, 15 to 17, 20, 22, 24, 25, 27 to 31
     - 224 to 228
   * - 15 (built)
     - 0.9914
     - seeds 1, 4, 5, 7, 16, 17, 26, 29
     - 224 to 228
   * - 16
     - 0.9918
     - seeds 4, 9
     - 225 to 228

The bench prints the figure to four places, and the counts above compare the printed figure
with 0.99, as sign-off does: seed 19 at depth 15 prints 0.9900 and is counted as meeting it.

At depth 15, seed 0 gives 0.9914 with 225 line misses, the figure of run 046's sign-off bench run.
The same 32 seeds were also run on the bench binary of run 046's sign-off build and gave the same
figure at every seed.

Where the workload's two regions meet
-------------------------------------

The first region (level 2, texels x 4768 to 4831) lies in the texel-cache line columns
x[6:3] = 4 to 11. The second (level 3, x 2576 to 2639) falls back to level 4, where it reads
x 1288 to 1319, line columns 1 to 4. Column 4 thus holds two lines of each region in each half
y[2], three lines for two ways.

To see what this costs, a scratch copy of the bench (not committed) set the second region's
x to 20 x 128 (texels 2560 to 2623 of level 3, line columns 0 to 3 at level 4) in place of
20 x 128 + 16, which leaves it no set in common with the first region or its three moved copies
(columns 4 to 14). The one changed line was

::

    fallback_x = 20 * 128;

and ``scripts/workload_draws.sh`` ran on that copy at depth 15 and seeds 0 to 31::

    depth 15: 32 draws, lowest 0.9928, median 0.9947, highest 0.9959, 0 below 0.99

with 208 line misses at every seed, against 224 to 228 with the shared column. The refetches in
the shared column are therefore what takes the workload below 0.99 at some draws.

Checks of the measurement
-------------------------

``make workload-draws-fails-once`` runs the script with every run cut off after 0.2 s; it fails
with ``depth 15 seed 0: exit status 124`` and ``no run gave a figure``, as it must. A copy of
``rtl/`` whose depth line was written as ``3 * 5`` stopped it with ``REGROUP_DEPTH not found once``.

What was not done
-----------------

- No depth was laid out; the cell counts of the specification's depth table are run 005's.
- The window's own line-miss count is not printed by the bench; the counts above are the whole
  test's, the warm-up and the fallback stream alone included.
- The sign-off bench's workload is unchanged, and its figure is still judged at seed 0 only.
