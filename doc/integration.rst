=======================
Bohorok-TEX integration
=======================

Bohorok-TEX is handed to chip integration as one hard block, ``bohorok_tex``,
which holds the spine and four copies of the hardened partition
``sampler_partition``. The chip places it from its LEF, connects 597 signal
pins on its south edge and two supply nets on M9, and times it from its
Liberty views or from its netlist and SPEF. Both levels are signed off in
run 038 (release 1.1), and the figures below come from ``make signoff`` of
that run, its ``--release`` runs and the reading of its views
(``make view-readback``), unless a figure names run 033 (release 1.0.1).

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
     - ``bohorok_tex_func.sdc``, ``bohorok_tex_shift.sdc``
     - constraints of each mode as sign-off reads them, written by
       ``flow/scripts/mode_sdc.tcl`` on the final database

Each SDC view is ``flow/bohorok_tex.sdc`` read in its mode on the built tree
and the extracted parasitics, and written out by OpenSTA with every port
delay's reference register resolved, so that it needs neither the sign-off
installation's ``sdc.tcl`` nor ``SIGNOFF_MODE`` nor ``::clock_tree_built``.
``make view-readback`` reads these views as a new user would: in a fresh
``sta`` session for each mode and for SS and FF, the top's netlist and SPEF
with the partition's Liberty view of that corner and the mode's SDC view,
and nothing from the build's stages. In ``shift`` it leaves ``scan_en`` free,
because OpenSTA passes no clock edge through a clock gate whose ``SE`` input
is held at 1, and the registers behind the gates would go untimed.

On the views of run 038 the read-back gives sign-off's worst slacks in
``func``: setup +8.7 ps and hold +16.5 ps at SS, setup +139.4 ps and hold
+4.2 ps at FF. In ``shift`` the worst hold is +16.5 ps at SS and +4.2 ps at
FF, as in sign-off. A path from the free ``scan_en`` input, which sign-off
holds constant and does not time, would show here first, and none is worst.

The mode's source constraints, ``flow/bohorok_tex.sdc``, need the sign-off
installation's ``sdc.tcl``, ``SIGNOFF_MODE`` set to the mode, and
``set ::clock_tree_built 1`` before they are read. Without that variable the
port delays count from the clock edge at the pin, with no message.

Outline and pins
================

The block is 232.47 by 353.16 um (run 038). Its LEF obstructs M1 to M9 over
the whole block but a margin of 1.08 um on the west and east sides and
1.06 um on the north side, so no chip wire can cross it. Inside, signals
use M1 to M7 and the top's grid uses M8 and M9.

Every signal pin is on the south edge at the foot of the spine, between
x = 88.860 and 143.628 um, alternately on M5 (299 pins, 24 by 192 nm) and M7
(298 pins, 32 by 256 nm). The order is the shader core's pin order and is
held from RTL freeze on. Bohorok-TEX pin order lists every pin with its layer
and position. The layout of run 038 matches it pin for pin
(``make check-targets``: 597 pins written, 597 in the layout, none moved).
The groups lie from west to east as follows, every bus from bit 0 upward:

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
   :widths: 12 20 28 20 20

   * - corner
     - ``clk`` latency
     - ``clk`` spread
     - ``reg_clk`` latency
     - ``reg_clk`` spread
   * - SS
     - 461.2 ps
     - 25.5 ps over 1,088 registers
     - 176.8 ps
     - 11.7 ps over 82 registers
   * - TT
     - 347.8 ps
     - 18.7 ps
     - 132.0 ps
     - 8.8 ps
   * - FF
     - 283.5 ps
     - 18.7 ps
     - 107.3 ps
     - 7.2 ps

The latency is the mean, over the top's port registers on each clock, of
the rising edge's arrival, which is the point that ``at_mean_arrival`` gives
the port delays; the spread is the latest register's distance from it. Both
are sign-off's port skew figures of run 038. The four partition clock pins
are reached at 252.5 to 252.8 ps at SS at the tree stage (placement
estimates). In flat timing the copies' registers sit at means of 503.4 to
508.8 ps and the spine's at 492.9 ps. The SRAMs are clocked through their
clock gates and count among the sinks of the flat figures (insertion
540.5 ps, skew 81.1 ps).

The latency at FF is 0.61 of that at SS. A neighbour's tree that scales
differently between the corners can match it at one corner only, and the
difference at the other must be budgeted. A neighbour clocked earlier than
stated takes that time from the hold margin of the block's inputs at FF,
where the block's worst hold slack is +4.2 ps. A chip timed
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
it. ``l2_fill_valid`` also enables that register's clock gate, through the
port buffer and an OR gate, and the gate sits at the top of its branch of
the tree. In run 033 at SS the path took 125.2 ps from the pin to the
gate's enable, the gate's clock arrived 179.8 ps before the registers' mean
from which the budget counts (308.8 against 488.6 ps), and the enable needed
48.2 ps of setup and the 27 ps of uncertainty. That left the fabric its
489 ps and 17.1 ps more. That path was not broken out again in run 038,
where no input path at SS is below the +8.7 ps in the table. The slack left
at the ports in ``func``, from sign-off of run 038:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - setup at SS
     - hold at SS
     - hold at FF
   * - inputs
     - +8.7 ps (``l2_req_ready`` to the enable of the miss arbiter's
       output clock gate)
     - at least +16.5 ps, the block's worst hold
     - at least +4.2 ps, the block's worst hold
   * - outputs
     - +12.5 ps (``l2_req_data[63]``)
     - +165.0 ps (``scan_out[0]``)
     - +86.5 ps (``scan_out[0]``)

Supplies and power
==================

``VDD`` and ``VSS`` are the only supply nets. In the LEF of run 038 each has
21 straps on M9, 1.6 um wide and 10.8 um apart, running from y = 1.071 to
352.089 um, with ``VDD`` at x = 11.08 + 10.8k um and ``VSS`` at
x = 5.68 + 10.8k um (k = 0 to 20). The chip's grid must feed every strap along
its length, because sign-off's IR check takes the whole strap as an ideal
source.

At the sustained workload (``test=workload``, ``func``, TT) the block takes
87.0 mW, of which 77.9 mW is the four partitions at the 19.49 mW of their own
sign-off run. That is 124 mA at 0.7 V, against 150.5 mW and 215 mA in release
1.0.1 (run 033). The SRAMs' clocks are gated with their enables, and the
SRAMs' power rests on the kit's views, which charge a fixed energy on every
clock edge, and on their stated power, so these figures are estimates.

The chip's static IR drop limit is 3% per rail. The block's sign-off shares
it out as 2.0% for the top's grid and 1.0% for the partition's, each measured
from ideal supplies at that level's pins, because the drops of the two levels
add. The block therefore takes up to the whole 3%, and the chip's grid must
deliver the supply at the M9 straps without a drop of its own. Measured in
run 038:

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
   * - ``sampler_partition``
     - 1.0%
     - 0.32%
     - 0.28%
   * - ``bohorok_tex``, with each copy at its own run's power
     - 2.0%
     - 0.67% (4.69 mV)
     - 0.74% (5.15 mV)
   * - both levels
     - 3.0%
     - 0.99%
     - 1.02%

The block takes at most 1.02% of the chip's 3%, which leaves 1.98% to the
chip's grid.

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
core chain takes 3,258 cycles (32.6 us). Every chain shifted in the scan
simulation of run 038's final netlists.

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

Releases
========

The RTL in this tree is release 1.1's with repairs of its order rules, laid
out anew in run 046. Its ports, register addresses, ``ID`` (0x4254_5801),
latency and throughput are those of release 1.1. Software and the fabric see
these differences:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.1
     - repaired RTL
   * - finished results under result back-pressure
     - lowest-numbered depth filter slot first, so a slot could be passed
       over without bound
     - rotating order, a result waits for at most seven others
   * - a stored tap behind a same-page stream
     - could wait without bound
     - issued within 18 x ``REGROUP_DEPTH`` issue cycles of becoming
       eligible (270 at the built depth of 15)
   * - a stored tap while taps come back from the texel cache
     - could wait without bound, since each tap that came back was stored as
       older
     - every tap is stored as the youngest and issues within 270 issue
       cycles of becoming eligible
   * - a filled line whose waiting tap has not read it
     - could be evicted and fetched again, over and over
     - kept until a tap hits it
   * - sector requests on ``l2_req``
     - lowest-numbered partition first
     - rotating order, offered from a register one cycle later
   * - line misses of one partition on ``l2_req``
     - lowest-numbered miss register first
     - rotating order
   * - a held register request over a ``reg_rst_n`` reset
     - could be performed a second time
     - performed once or not at all

Release 1.2 was planned as release 1.1 with ECO 1, on release 1.1's routed
databases: ``ID`` 0x4254_5802, and a denormal reference or texel depth taken
as zero of its sign in the compare. ECO 1's patch and scripts stay in
``eco/`` and ``flow/scripts``, and run at 5463373 on release 1.1's
databases. The repaired RTL does not carry ECO 1, and its layout is not
release 1.1's, so ECO 1 is not applied to it.

The figures in the other sections of this document are those of release 1.1
(run 038), unless they name run 046.

Estimates
=========

Every SRAM of the block has a typical Liberty view only (``fakeram_256x64``,
``fakeram7_256x32``, ``fakeram_32x46`` and ``fakeram_256x128``), which serves
every corner with a 10% derate on its delays, and its power is the stated
figure (1.5, 1.0, 0.4 and 2.5 mW), which counts whether or not the macro is
clocked. The following therefore rest on those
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
  session. ``make view-readback`` reads the partition's views at the top.
- ``make view-readback`` times SS and FF only.
- The SPEF is one extraction for every corner.
