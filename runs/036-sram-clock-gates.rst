Run 036: SRAM clock gates, first build and tree-stage trials
============================================================

Each SRAM wrapper now gates its macro's clock with ``clock_gate`` (enable ``ce``, test enable
``scan_en``, the domain's reset ORed in). ``make signoff NUM_CORES=6`` ran from an empty build at
2671801, which held that RTL and the first clock-tree change, and stopped at the top's tree stage
on a script fault (a list indexed without ``lindex`` in ``cts_top.tcl``). The partition went
through to its views. The tree stage of both levels was then tried again on this build and on
copies of later placements, as below.

Partition tree
--------------

With the memories' clock pins now behind their gates, the tree stage takes each gate off the tree
while it is built, as it took the memory pins before, and then places the gate in the row nearest
its memory's clock pin with the memory's own leaf buffer beside it. The RTL's ``ICGx1`` drove the
memory's 25 fF clock pin slowly, and the balance could not bring the memories back:

.. list-table::
   :header-rows: 1

   * - partition, tree stage (placement parasitics, SS)
     - release 1.0.1 (run 033)
     - ``ICGx1`` at the memories
     - ``ICGx4`` at the memories
   * - memory clock arrivals
     - 267.5 to 276.1 ps
     - 341.4 to 425.2 ps
     - 273.6 to 306.6 ps
   * - all sinks, min / mean / max
     - 261.5 / 279.3 / 302.3 ps
     - 262.2 / 287.8 / 425.2 ps
     - 262.2 / 287.0 / 320.5 ps
   * - memory gate enables, setup
     - (no gate)
     - +36.3 ps
     - +68.1 ps
   * - hold cells, share of cell area
     - 7.41%
     - 9.43%
     - 7.95%

The memory of bank 1 faces the bank channel, and its gate stands in the row at the channel's
mouth, so it is the latest (306.6 ps). The flow sizes the memories' gates to ``ICGx4`` when it
places them.

Fill and reply registers
------------------------

The power baseline (run 035) left the flops as the largest part of the partition after the
memories, and the 256-bit fill word the largest register among those clocked in every cycle
(0.353 mW). The fill word and the page-table reply are used only with their valid, so they were
clocked by gates with ``fill_valid`` and ``ptw_rsp_valid`` as their enables. With one gate over
all 260 fill flops, the tree stage moved every sink by 24 to 40 ps:

::

    [INFO CTS-0098] Clock net "fill_clk"
    [INFO CTS-0099]  Sinks 264
    [INFO CTS-0101]  Average sink wire length 88.94 um
    [INFO CTS-0102]  Path depth 2 - 3
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 14 delay buffers

The fill flops lie spread under the four banks, the gate's tree was a level deeper than any other
gate's, and the tree builder delayed the other branches to match it (14 delay buffers against
5). The two new gates also made 16 clusters of the tree builder's macro sinks, which are the
clock gates, against its limit of 15 for one level of H-tree. Both causes were removed: the fill
word has a gate for each bank's quarter, and the tree builder clusters the gates by five. The
balance then met a dummy load of the tree builder, a buffer with no output net, and stopped. It
now skips such cells.

.. list-table::
   :header-rows: 1

   * - partition, tree stage
     - gated memories only
     - one fill gate
     - and clusters of five
     - four fill gates
   * - all sinks, min / mean / max
     - 262.2 / 287.0 / 320.5 ps
     - 300.8 / 329.6 / 363.9 ps
     - 261.0 / 310.8 / 337.2 ps
     - 261.0 / 283.0 / 312.6 ps
   * - setup / hold at FF
     - +0.2 / +8.8 ps
     - +0.1 / +7.9 ps
     - +0.6 / +8.0 ps
     - -3.6 / +3.0 ps
   * - power estimate (``make power-estimate``)
     - 20.52 mW
     -
     -
     - 19.99 mW

The power estimate times the stage's database at TT with the activity of an RTL run of the
workload: the flops and named nets take their toggles from the simulation, and the tool
propagates the rest. On release 1.0.1's tree-stage database it read 35.04 mW against sign-off's
34.62 mW. The four fill gates and the reply gate save 0.53 mW a partition at the tree stage, of
which 0.38 mW is flops and 0.13 mW clock buffers.

Top tree
--------

The top's memory gate, placed by the memory's clock pin and hung on its nearest leaf, put the
memory's clock 69.5 ps after the spine's mean, and skew across both levels at the tree stage went
from 49.9 ps (run 033) to 105.9 ps. The stage now tries the gate on each of the first three nets
up the ungated chain above that leaf and keeps the one nearest the spine's mean:

::

    cts: u_l2_pagetable_cache/u_sram/u_clock_gate/u_icg from clknet_leaf_28_clk_regs, memory clock +69.5 ps from the spine's mean
    cts: u_l2_pagetable_cache/u_sram/u_clock_gate/u_icg from clknet_2_0__leaf_clk_regs, memory clock +30.7 ps from the spine's mean
    cts: u_l2_pagetable_cache/u_sram/u_clock_gate/u_icg from clknet_1_0_0_clk_regs, memory clock -18.1 ps from the spine's mean
    cts: both levels at SS, insertion 540.1 ps, skew 69.7 ps

Partition after routing
-----------------------

The partition of this build (memories gated, fill word not) routed and closed in the flow:
setup -0.2 ps and hold +11.2 ps at FF at global route, and +8.8 ps and +3.9 ps after the ECO,
which swapped one cell. Sign-off was not run on it.

Not run
-------

No sign-off ran on this build, and the top did not go past its tree stage.
