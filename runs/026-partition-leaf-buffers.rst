Partition with its leaf buffers on their flops
==============================================

Run 022 failed sign-off's clock slew at TT on the 15 flops of one leaf of bank 1's fill-queue
entry 1. The routed database of run 022 shows the cause: the leaf buffer
``clkbuf_3_7__f_u_texel_cache/g_bank[1].u_queue/g_entry[1].entry_clk`` stood at (36.8, 34.6) um,
while its 15 flops lie within 11.4 by 10.5 um around (66, 8) um, 56.1 um from the buffer. Behind a
clock gate the tree builder leaves its leaf buffers at the H-tree's branch points, not at their
clusters. The same survey found eight leaves of bank 1's queue entries 19 to 56 um from their
flops.

Fix (``flow/scripts/cts_partition.tcl``, commit 04a7dc0): right after the tree is built, a leaf
buffer that drives only flops and stands more than 10 um from their centroid is moved to it,
before the memory buffers and the balance. The long wire is then on the buffer's input, which
carries one load.

The run started on an empty build folder at 04a7dc0, with six threads (``make signoff``, stopped
at the top's global route when the top's repair changed; the partition's stages are those of the
clean run of run 028).

.. code-block:: text

   cts: leaf clkbuf_3_7__f_u_texel_cache\/g_bank\[1\].u_queue\/g_entry\[1\].entry_clk moved 50.6 um to its 15 flops
   cts: 8 leaf buffers moved to their flops
   cts: insertion at SS over 5674 sinks, min 261.5 max 302.4 mean 279.4 ps, spread 41.0 ps
   cts: 4495 hold buffers, 7.21% of cell area, SLVT 22.4%
   grt_round_2: setup slack at SS 7.6, hold slack at SS 25.2, at FF 14.4, tns max 0.00
   eco: 0 cells swapped to another threshold voltage, 0 for setup and 0 for hold
   final: setup slack at SS 8.1, hold slack at SS 21.2, at FF 10.2, tns max 0.00

Sign-off (``signoff run``, whole, on that build):

.. code-block:: text

   clocks slew/func/TT pass 41.866 ps (at most 60), u_texel_cache/g_bank[1].u_queue/g_entry[1].stored_word[28]$_DFF_P_/CLK; 0 of 5668 pins over
   clocks port_skew/func/SS/clk pass 0.027873 ns (at most 0.044445), fill_data_q[90]$_DFF_P_/CLK at 0.2746, mean 0.2467; 0 of 516 port registers over
   ir drop/VDD pass 0.49157 % (at most 1), 3.44 mV at u_texel_cache/u_tags/u_macro (82.366, 9.744)
   fail pending/slew: nothing fails under the pending row sampler_partition:clocks:slew: remove the row
   fail power_mw: 34.72, recorded as 35.769 (within 0.715)
   figures: ... power_mw=34.72 period_ns=0.8889 setup_slack_ns=0.001267 hold_slack_ns=0.003171 ...
   SIGNOFF FAIL sampler_partition (not signed off): 27 passed; failed: clocks, record

The slew at TT went from 128.4 to 41.9 ps. The two remaining failures are bookkeeping: the pending
row for the slew was removed (commit 2198ce7), and the figures were written with ``--record``
(run 028). Sign-off's setup slack is +1.3 ps and its hold slack +3.2 ps, against +8.1 and +10.2 ps
in the flow's final report.
