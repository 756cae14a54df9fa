=======================
Bohorok-TEX integration
=======================

Bohorok-TEX is handed to chip integration as one hard block, ``bohorok_tex``,
which holds the spine and four copies of the hardened partition
``sampler_partition``. The chip places it from its LEF, connects 597 signal
pins on its south edge and two supply nets on M9, and times it from its
Liberty views or from its netlist and SPEF. The figures below come from the
routed top of run 019, built on the partition of run 017, and from the
reading of their views in run 020. The design is not signed off, so each
figure names the run that made it and will be replaced by the next one.

Views
=====

``make views`` copies each level's views into a folder of its own under
``build/views``. Chip integration needs the top's. The partition's are needed
only for flat timing.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - view
     - file
     - content
   * - GDS
     - ``bohorok_tex.gds``
     - layout, with the partition's GDS and every cell library's view merged
       in
   * - LEF
     - ``bohorok_tex.lef``
     - outline, pins and obstructions (``CLASS BLOCK``)
   * - Liberty
     - ``bohorok_tex_slow.lib``, ``bohorok_tex_fast.lib``,
       ``bohorok_tex_typical.lib``
     - timing model of each corner, written from the extracted database in
       ``func`` without the port driver
   * - netlist
     - ``bohorok_tex.v``
     - final netlist, with the four copies as instances of
       ``sampler_partition``
   * - SPEF
     - ``bohorok_tex.spef``
     - the top's own nets, one extraction for every corner, because the kit
       has one set of extraction rules
   * - SDC
     - ``bohorok_tex.sdc``
     - constraints as the final stage wrote them

The SDC view is the final stage's working set. It has no case analysis on
``scan_en``, it is written for ``func`` only, and every port delay refers to
one register's clock pin. Timed with it, the top's hold slack is 12.8 ps
worse at SS and 6.6 ps worse at FF than with the mode's constraints
(run 020). The mode's constraints are ``flow/bohorok_tex.sdc``, which needs
the sign-off installation's ``sdc.tcl``, ``SIGNOFF_MODE`` set to the mode,
and ``set ::clock_tree_built 1`` before it is read. Without that variable
the port delays count from the clock edge at the pin, with no message.

Outline and pins
================

The block is 232.47 by 353.16 um (run 019). Its LEF obstructs M1 to M9 over the whole
block but a margin of 1.08 um on the west and east sides and 1.06 um on the
north side, so no chip wire can cross it. Inside, signals use M1 to M7 and
the top's grid uses M8 and M9.

Every signal pin is on the south edge at the foot of the spine, between
x = 88.860 and 143.628 um, alternately on M5 (299 pins, 24 by 192 nm) and M7
(298 pins, 32 by 256 nm). The order is the shader core's pin order and is
held from RTL freeze on. Bohorok-TEX pin order lists every pin with its layer
and position. The LEF of run 019 matches it pin for pin (run 020). The groups
lie from west to east as follows, every bus from bit 0 upward:

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - ports
     - pins
     - x (um)
   * - ``l2_fill_valid``, ``l2_fill_id``, ``l2_fill_beat``, ``l2_fill_data``
     - 264
     - 88.860 to 113.040
   * - ``l2_fill_credit``, ``l2_req_valid``, ``l2_req_ready``,
       ``l2_req_data``
     - 67
     - 113.100 to 119.196
   * - ``rst_n``, ``clk``, ``scan_en``, ``scan_in``, ``scan_out``
     - 21
     - 119.248 to 121.104
   * - ``shd_req_valid``, ``shd_req_ready``, ``shd_req_data``
     - 130
     - 121.212 to 133.072
   * - ``shd_res_valid``, ``shd_res_ready``, ``shd_res_data``
     - 34
     - 133.116 to 136.144
   * - ``reg_rst_n``, ``reg_clk``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 81
     - 136.284 to 143.628

``clk`` is on M5 at x = 119.340 um and ``reg_clk`` on M7 at 136.336 um.
Ports, widths and protocols are given in Bohorok-TEX interfaces.

Clock delivery
==============

The block's port budgets count from the mean clock arrival at its
registers, not from the ``clk`` pin (Bohorok-TEX interfaces, section Port
timing). A neighbouring register that launches into a Bohorok-TEX input or
captures one of its outputs must be clocked that latency after the edge at
the block's ``clk`` pin, so the chip's tree must deliver ``clk`` to the
block's pin ahead of the neighbours' registers by the figures below. Any
difference comes out of the neighbour's port budget. The same holds for
``reg_clk`` and the register port's requester.

.. list-table::
   :header-rows: 1
   :widths: 12 24 30 34

   * - corner
     - ``clk`` latency
     - spread of the port registers
     - ``reg_clk`` latency
   * - SS
     - 468.9 ps
     - 17.8 ps over 1,087 registers
     - 179.1 ps
   * - TT
     - 349.0 ps
     - 14.3 ps
     - 134.0 ps
   * - FF
     - 282.2 ps
     - 12.3 ps
     - 109.3 ps

The latency is the mean, over the top's registers on each clock, of the
early and late arrival of the rising edge, which is the point that
``at_mean_arrival`` gives the port delays. It was measured in ``sta`` on the
netlist and SPEF of run 019 with the partition's Liberty views of run 017
(run 020). The TT figures and the spreads are sign-off's port skew figures
of run 019, whose SS and FF means agree within 0.3 ps. The four partition
clock pins are reached at 197.1 to 222.7 ps at SS and 128.4 to 142.3 ps at FF
(late arrivals, run 020).

The latency at FF is 0.60 of that at SS. A neighbour's tree that scales
differently between the corners can match it at one corner only, and the
difference at the other must be budgeted. A neighbour clocked earlier than
stated takes that time from the hold margin of the block's inputs at FF,
where ``l2_fill_data[206]`` is already 1.1 ps short (run 020). A chip timed
on the Liberty views needs no separate figure, because the views carry the
clock-tree path in their arcs.

Port budgets
============

The budgets assume that every input is driven by BUFx4_ASAP7_75t_R and
every output is loaded with 10 fF, in both modes. The delays outside the
block are as follows, each counted from the latency above, with a minimum of
0 ps:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - ports
     - ``func``
     - ``shift``
     - clock
   * - ``shd_req_valid``, ``shd_req_data``, ``shd_res_ready`` (in),
       ``shd_req_ready``, ``shd_res_valid``, ``shd_res_data`` (out)
     - 356 ps
     - 5 ns
     - ``clk``
   * - ``l2_req_ready``, ``l2_fill_*`` (in), ``l2_req_valid``,
       ``l2_req_data``, ``l2_fill_credit`` (out)
     - 489 ps
     - 5 ns
     - ``clk``
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (in),
       ``reg_ack``, ``reg_rdata`` (out)
     - 5 ns
     - 5 ns
     - ``reg_clk``
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 356 ps
     - 5 ns
     - ``clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - 356 ps
     - 5 ns
     - ``reg_clk``
   * - ``rst_n``, ``reg_rst_n``
     - 356 ps from the edge at the pin
     - 5 ns
     - ``clk``, ``reg_clk``

The resets are asynchronous at the pin and feed only their own two-flop
synchronizers, so each is bounded to one ``clk`` period from the pin and has
no hold check. Every functional output comes straight from a register, and
the ``l2_fill_*`` inputs go into an input register with no logic in front of
it.
The slack left at the ports in ``func``, measured in run 020 on the views of
run 019, is:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - setup at SS
     - hold at SS
     - hold at FF
   * - shader inputs
     - +17.1 ps
     - +14.7 ps
     - +1.3 ps
   * - shader outputs
     - +162.6 ps
     - +225.0 ps
     - +125.1 ps
   * - L2 inputs
     - -1.0 ps (``l2_req_ready``)
     - +9.4 ps
     - -1.1 ps (``l2_fill_data[206]``)
   * - L2 outputs
     - +83.4 ps
     - +193.6 ps
     - +97.5 ps
   * - register port inputs
     - +4,595.3 ps
     - +73.1 ps
     - +50.9 ps
   * - register port outputs
     - +4,686.7 ps
     - +192.1 ps
     - +95.5 ps

Supplies and power
==================

``VDD`` and ``VSS`` are the only supply nets. In the LEF of run 019 each has
11 straps on M9, 1.6 um wide and 21.6 um apart, running from y = 1.071 to
352.089 um, with ``VDD`` at x = 8.08 + 21.6k um and ``VSS`` at
x = 5.68 + 21.6k um (k = 0 to 10). The chip's grid must feed every strap along its length,
because sign-off's IR check takes the whole strap as an ideal source.

At the sustained workload (``test=workload``, ``func``, TT) the block takes
155.3 mW, of which 143.1 mW is the four partitions at the 35.77 mW of their
own sign-off run (runs 019 and 018). That is 222 mA at 0.7 V.

The chip's static IR drop limit is 3% per rail. The block's sign-off shares
it out as 2.0% for the top's grid and 1.0% for the partition's, each measured
from ideal supplies at that level's pins, because the drops of the two levels
add. The block therefore takes the whole 3%, and the chip's grid must
deliver the supply at the M9 straps without a drop of its own. The measured
drops exceed the share:

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
     - run
   * - ``sampler_partition``
     - 1.0%
     - 0.49%
     - 0.41%
     - 018
   * - ``bohorok_tex``
     - 2.0%
     - 4.85% (34 mV at ``u_part_se``)
     - 4.28% (30 mV at ``u_part_sw``)
     - 019
   * - both levels
     - 3.0%
     - 5.34%
     - 4.69%
     -

Resets
======

Both resets are active low, asynchronous at the pin and must be applied at
power-up. Both clocks must run while either reset is held. The fabric must
be reset with the core. The reset of one domain alone leaves the other
running (Bohorok-TEX specification, section Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
   * - ``rst_n``
     - ``clk``
     - 34 ``clk`` periods (30.2 ns)
   * - ``reg_rst_n``
     - ``reg_clk``
     - 7 ``reg_clk`` periods (70 ns)

While the core is in reset or in its post-reset sweep, ``shd_req_ready``,
``shd_res_valid``, ``l2_req_valid`` and ``l2_fill_credit`` are 0, and a
register request waits without an acknowledge. From at most four ``reg_clk``
edges after ``reg_rst_n`` falls until it is released, ``reg_ack`` and
``reg_rdata`` are 0.

After ``rst_n`` rises, the block sweeps its page-table caches and tag
valid bits. When the sweep ends, about 268 cycles after the release and
never before 256, the block pulses ``l2_fill_credit`` in four consecutive
cycles, and ``shd_req_ready`` rises. The fabric's credit count is 0 after
reset, and the fabric must be out of reset and counting within 256 cycles of
the release, or the credits are lost and no fill beat is ever sent.

Scan
====

``scan_en`` is 1 in ``shift`` and 0 in ``func``, held for the whole mode. It
is not registered at the boundary of either level, and in ``shift`` every
clock gate passes its clock. Both clocks run at 10 ns in ``shift``. Each core
chain enters the partitions from its ``scan_in`` port, as the RTL wires it,
and reaches ``scan_out`` through a segment of spine flops. The chains are:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - content
   * - ``scan_in[k]`` to ``scan_out[k]``, k = 0 to 3
     - ``clk``
     - 3,258
     - ``u_part_sw`` chain k, ``u_part_nw`` chain k, then 424 spine
       flops
   * - ``scan_in[k]`` to ``scan_out[k]``, k = 4 to 7
     - ``clk``
     - 3,258
     - ``u_part_se`` chain k-4, ``u_part_ne`` chain k-4, then 424 spine
       flops
   * - ``scan_in[8]`` to ``scan_out[8]``
     - ``reg_clk``
     - 90
     - the ``reg_clk`` flops

Every top chain shifts its data out true, not inverted. A full load of a
core chain takes 3,258 cycles (32.6 us). The chain lengths will change with
the next placement.

Register port
=============

The register port runs on ``reg_clk`` (10 ns in both modes), which is
asynchronous to ``clk``. The requester drives ``reg_req``, ``reg_we``,
``reg_addr`` and ``reg_wdata`` from ``reg_clk`` registers and samples
``reg_ack`` and ``reg_rdata`` on ``reg_clk``, with half the period on each
side of the pins. The handshake is four-phase and ``reg_ack`` rises at most
five ``reg_clk`` cycles after ``reg_req`` (Bohorok-TEX interfaces, section
Register port). The crossing into ``clk`` lies inside the block and is
bounded by its own constraints, so the chip times no path between the
register port and ``clk``.

Estimates
=========

Every SRAM of the block has a typical Liberty view only (``fakeram_256x64``,
``fakeram7_256x32``, ``fakeram_32x46`` and ``fakeram_256x128``), which serves
every corner with a 10% derate on its delays, and its power is the stated
figure (1.5, 1.0, 0.4 and 2.5 mW). The following therefore rest on those
models and are estimates:

- the slow and fast Liberty views of both levels,
- every setup and hold figure of the block at SS and FF, flat timing
  included,
- the power and the IR drop.

The GDS, LEF, netlist and SPEF do not rest on them, and the clock latencies
above pass through no SRAM.

Not checked
===========

- The top's own Liberty views have not been read back in a chip-level
  session. Run 020 read only the partition's views, at the top.
- Timing in ``shift`` was not repeated in run 020, and no corner but SS and
  FF was timed outside sign-off.
- The SPEF is one extraction for every corner.
- The block is not signed off. The top's DRC, IR drop, skew across levels
  and small setup, hold and slew misses are open (runs 019 and 020).
