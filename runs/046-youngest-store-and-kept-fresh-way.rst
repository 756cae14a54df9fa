Run 046: the youngest-entry store, the kept fresh way and the late clock leaves
==============================================================================

The RTL of 9f4ab94 stores every tap that comes back from the texel cache as the youngest entry
of the regroup buffer (review R23), never takes a fresh way as a victim, and sends a tap with no
victim and no busy miss register back eligible (review R24). It was laid out with
``make signoff NUM_CORES=12`` in a fresh clone from an empty build. The partition's synthesis,
floorplan and placement (16:25 to 16:43) and the top's synthesis ran first, and the partition's
clock tree stage was then run four times as below. The fourth tree stage, whose script is
committed at 6b30dca, and every later stage of both levels ran in one make, from 17:03 to 18:52.
Both levels pass sign-off, and every own check passes::

    SIGNOFF PASS sampler_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bohorok_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan-sim: PASS
    fourstate-sim: PASS
    flat_timing func slow: PASS   (and func fast, shift slow, shift fast)
    port_budgets: PASS, all 28 needs (7 pin groups in 4 copies) within the func budgets of flow/sampler_partition.sdc
    clock_budget: PASS, 5690 sinks at 245.8 to 295.4 ps, spread 49.6 ps, budget 240.0 to 300.0 ps within 60.0 ps
    readback: PASS, func at slow, setup +3.9 ps, hold +13.1 ps    (and three more)
    check_targets: PASS

The testbench at the time of the sign-off runs was that of 7eb1fac. ``record`` passed at both
levels against run 045's figures. The figures of this build were then recorded
(``signoff run --record``, 013d018), and ``signoff run --release`` passed at both levels on it,
with ``signoff/pending`` empty::

    SIGNOFF PASS sampler_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bohorok_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Partition clock tree
--------------------

Run 045 missed the partition's clock latency budget by 1.0 ps at the texel cache's compare-stage
leaf, which stood about 30 ps after the mean of all sinks. The balance delays early nodes and
raises late clock gates and SRAM buffers, but never moved a late plain leaf. Four tree stages
were run on the new RTL's placement, each judged at the tree stage on placement parasitics:

.. list-table::
   :header-rows: 1

   * - tree stage
     - change
     - sinks at SS (placement parasitics)
   * - 1
     - the tree builder's delay chain between ``clk`` and the register tree made SLVT after the
       balance (on run 045's routed partition this gave 244.1 to 292.5 ps)
     - 240.7 to 312.2 ps, spread 71.5 ps. Stopped at the global route
   * - 2
     - late leaves raised like clock gates
     - 203 nodes raised, 240.5 to 406.6 ps, spread 166.1 ps. Stopped at the global route
   * - 3
     - leaves more than 16 ps after the mean made SLVT (59 leaves)
     - 240.6 to 306.9 ps. The sixth and last balance round moved four nodes that were not
       measured again, and the depth filter's stage flops ended 41 ps before the mean
   * - 4
     - as 3, with eight balance rounds and raises only in the first five
     - 261.2 to 306.9 ps, spread 45.7 ps

Run 045's tree stage read 263.0 to 305.0 ps. Routed and extracted, the fourth tree gives 245.8 to
295.4 ps (``make clock-budget``), against 250.1 to 301.0 ps in run 045. The latest sink is now
``fill_beat_q[1]`` at 295.4 ps, and the texel cache's ``recent_row`` flops reach 294.3 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 045
     - run 046
   * - partition setup / hold SS / hold FF (sign-off)
     - +10.2 / +18.6 / +4.5 ps
     - +9.0 / +7.8 / +3.8 ps
   * - top setup / hold SS / hold FF (sign-off)
     - +10.0 / +17.4 / +5.5 ps
     - +3.9 / +13.1 / +5.9 ps
   * - flat setup / hold SS / hold FF
     - +10.0 / +17.4 / +4.5 ps
     - +3.9 / +10.3 / +5.3 ps
   * - flat insertion / skew
     - 513.3 / 62.9 ps
     - 522.5 / 78.9 ps
   * - partition clock latency (``make clock-budget``)
     - 250.1 to 301.0 ps (FAIL)
     - 245.8 to 295.4 ps
   * - closest port need
     - 248.7 of 260 ps (``rst_n`` of ``u_part_ne``)
     - 249.0 of 260 ps (``rst_n`` of ``u_part_ne``)
   * - power, partition / top (TT, workload)
     - 19.48 / 87.21 mW
     - 19.49 / 87.18 mW
   * - lookups a cycle / hit latency
     - 0.9923 / 19 cycles
     - 0.9914 / 19 cycles
   * - IR drop, partition + top
     - 0.27% + 1.07%
     - 0.38% + 0.91%
   * - synthesized cells, partition / top
     - 25,805 / 15,728
     - 25,417 / 15,728
   * - routed cells, in all
     - 148,441
     - 147,264

The top's setup figure comes from ``l2_req_ready`` (its input delay) into the miss arbiter's
count register. Its global route read -7.1 ps, the ECO stage +8.0 ps, and the final stage
+3.9 ps, the same kind of gap between the ECO stage's figure and the final one that was seen
before and not traced. The partition's hold at SS fell from +18.6 to +7.8 ps, and the cause
was not traced.

Mutants
-------

The partition's draw in this run leaves survivor 3 (the LRU bit written by a fill, which the
design review shows to be equivalent under the new rules), 29 of 30 with control 20 of 20. The
top's draw leaves survivor 31, a fill-queue ``pending`` term that moves only a fill's completion
time (design review, Mutants left by the benches), 29 of 30 with control 20 of 20. Partition
mutants 25 and 101 of the same draw, which the bench of 23747e4 left, are killed by the
fresh-way case in falling set order added at 7eb1fac.

Not checked
-----------

The Murphi models were not run again for the new order rules. The workload's 66 line misses
are still the count of release 1.1's RTL. The top-level bench has no run that shows review R23
at the ports; the unit bench ``texel_path`` covers it.
