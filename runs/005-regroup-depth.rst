Regroup buffer depth
====================

The partition's cell count at its first synthesis on the timing-fixed RTL (commit 858083b) was
25,539 at the planned ``REGROUP_DEPTH`` of 16. The depth was set by synthesizing the partition at
14 and 15 with the project's synthesis stage and running the top-level bench at each.

.. list-table::
   :header-rows: 1

   * - depth
     - partition cells after synthesis
     - lookups_per_cycle (test=workload)
     - hit_latency_cycles
   * - 14
     - 25,059
     - 0.9895
     - 19
   * - 15
     - 25,248
     - 0.992
     - 19
   * - 16
     - 25,539
     - 0.9929
     - 19

Depth 14 comes nearest to 25,000 cells, but its workload figure is under the specification's 0.99
lookups a cycle. Depth 15 is the nearest that meets it, and is now the default in
``sampler_partition``. The margin on the throughput figure is small at every depth (under 0.3%),
so a change that lengthens the miss path should be checked against it.
