======================
Bohorok-TEX interfaces
======================

Bohorok-TEX is seen by the shader core through a lookup request port and a
result port, by the memory fabric through an L2 request port and a
credit-based fill port, and by software through a register port on its own
clock. Inside, the spine talks to each of the four sampler partitions over a
credit-based boundary. Formats of lookups, results, page-table entries and
texel lines are given in the Bohorok-TEX specification, section Function and
section Memories. In the depth compare behind a result's visibility, release
1.1 compares a denormal reference or texel depth by value, and release 1.2
takes it as zero of its sign.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 888.9 ps in ``func``, 10 ns in ``shift``
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 10 ns
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low, asynchronous at the pin
   * - ``reg_rst_n``
     - in
     - 1
     - none
     - register-port reset, active low, asynchronous at the pin
   * - ``shd_req_valid``
     - in
     - 1
     - ``clk``
     - lookup valid
   * - ``shd_req_ready``
     - out
     - 1
     - ``clk``
     - unit takes a lookup
   * - ``shd_req_data``
     - in
     - 128
     - ``clk``
     - lookup
   * - ``shd_res_valid``
     - out
     - 1
     - ``clk``
     - result valid
   * - ``shd_res_ready``
     - in
     - 1
     - ``clk``
     - shader core takes a result
   * - ``shd_res_data``
     - out
     - 32
     - ``clk``
     - result: pixel tag [31:16], visibility [15:0]
   * - ``l2_req_valid``
     - out
     - 1
     - ``clk``
     - L2 request valid
   * - ``l2_req_ready``
     - in
     - 1
     - ``clk``
     - fabric takes a request
   * - ``l2_req_data``
     - out
     - 64
     - ``clk``
     - request id and sector address
   * - ``l2_fill_valid``
     - in
     - 1
     - ``clk``
     - fill beat valid, always accepted
   * - ``l2_fill_id``
     - in
     - 5
     - ``clk``
     - id of the request that the beat answers
   * - ``l2_fill_beat``
     - in
     - 2
     - ``clk``
     - 32-byte sector of the line (0 for a page-table sector)
   * - ``l2_fill_data``
     - in
     - 256
     - ``clk``
     - sector data
   * - ``l2_fill_credit``
     - out
     - 1
     - ``clk``
     - one-cycle pulse per freed fill-buffer entry
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - register request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - word address, every bit decoded
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - none
     - 1 in ``shift``, 0 in ``func``
   * - ``scan_in``
     - in
     - 9
     - ``clk`` [7:0], ``reg_clk`` [8]
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - ``clk`` [7:0], ``reg_clk`` [8]
     - scan chain outputs

Every functional output is driven straight from a register, and the
``l2_fill_*`` inputs go into an input register with no logic in front of it.
``l2_fill_valid`` also enables that register's clock gate, and this path from
the pin to the gate's enable is the block's worst input path (see the
integration notes for its slack).
From at most four ``reg_clk`` edges after ``reg_rst_n`` falls until it is
released, ``reg_ack`` is 0 and no register request is taken. ``scan_out`` is
driven by the last flop of its chain after stitching. From the fourth ``clk``
edge after ``rst_n`` falls until the post-reset sweep ends, ``shd_req_ready``,
``shd_res_valid``, ``l2_req_valid`` and ``l2_fill_credit`` are 0. Until that
edge the ports work as usual, and a lookup whose result has not been delivered
by that edge, including one taken after ``rst_n`` fell, returns no result.

Valid/ready
===========

A transfer takes place at the rising edge of ``clk`` that ends a cycle in
which valid and ready are both high. When the unit sends (``shd_res_*``,
``l2_req_*``), valid stays high and data stays stable from the cycle valid
rises until the transfer. The unit's ready does not depend on valid in the
same cycle. The unit does not require the shader core to hold
``shd_req_valid`` or ``shd_req_data`` until the transfer, and takes the
lookup on the pins in the cycle of the transfer.

Lookups may be sent back to back, one a cycle. Results leave in any order
and are told apart by the pixel tag. Two lookups with the same pixel tag
both return a result, in either order. Every accepted lookup returns its
result. Each choice among waiting requests passes a request over a bounded
number of times: a finished result waits for at most seven other results, a
line miss or a sector request for at most three others, the L2 miss arbiter
and the result collector rotate over their inputs, and a stored tap is issued
within 18 x ``REGROUP_DEPTH`` issue cycles of becoming eligible (270 at the
built depth of 15). A filled line is kept until a tap reads it. A lookup's
wait is therefore bounded by the work queued ahead of it and by the rates of
the result port and the fabric.
No single figure is given, because one lookup can need up to 16 page-table
fetches in turn, each behind the other partitions' requests. The longest waits
seen in the testbench are listed in the specification's section Verification.

L2 request
==========

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - meaning
   * - 63
     - kind
     - 0 texel line, 1 page-table sector
   * - 62:61
     - partition
     - 0 ``u_part_sw``, 1 ``u_part_nw``, 2 ``u_part_se``, 3 ``u_part_ne``
   * - 60:59
     - miss register
     - miss register for a texel line, 0 for a page-table sector
   * - 58:0
     - sector address
     - address of the first 32-byte sector, physical byte address bits 63:5

Bits 63:59 form the 5-bit request id. For a texel line the sector address
is {``TEX_BASE``\ [29:0], PPN[17:0], line in page[8:0], 00}, where the line in
page is {y[6:2], x[6:3]} of the texel. For a page-table sector it is
{``PT_BASE``\ [41:0], VPN[19:3]}, where ``PT_BASE``\ [41:0] is physical address
bits 63:22 from ``PT_BASE_HI`` and ``PT_BASE_LO``.

A partition has at most four texel line requests and one page-table sector
request outstanding, so at most 20 requests are outstanding. An id is not
sent again until the last beat of its fill has arrived.

L2 fill
=======

A texel line returns four beats, ``l2_fill_beat`` 0 to 3, where beat b holds
bytes 32b to 32b + 31 of the line. The beats of one line may come in any
order, and beats of different requests may interleave. A page-table sector
returns one beat with ``l2_fill_beat`` = 0, and the entry of VPN v is
``l2_fill_data``\ [32(v mod 8)+31 : 32(v mod 8)]. A fill beat is accepted in
every cycle in which ``l2_fill_valid`` is high.

The unit has a four-entry fill buffer. The fabric keeps a count of credits,
which is 0 after reset. It may send a beat only while its count is at least
1, and every beat takes one credit. The unit pulses ``l2_fill_credit`` high
for one cycle for every entry that it frees, and the fabric adds one credit
for each cycle in which the pulse is high. A credit pulsed in cycle c can be
used for a beat in cycle c + 1 at the earliest. After a core reset the unit
returns its four credits in four consecutive cycles, only after the
post-reset sweep ends, which is at least 256 cycles after the core reset is
released. The fabric must be out of reset and counting by then. While the
core is in reset the fabric holds no credit, so no beat arrives.

A beat that arrives in the same cycle as a credit pulse is counted against
the credit count held before that cycle. The fabric is reset with the core,
so no beat is in flight across a core reset.

A beat is taken into an input register in the cycle after it arrives and
then leaves the fill buffer, or passes it when the buffer is empty, oldest
first. A texel beat leaves at once for the partition, whose ``fill_valid``
rises two cycles after the beat was on the pins. A page-table sector leaves
when the second-level page-table cache can take it. The credit for the entry
is pulsed two cycles after the beat leaves, or later when several credits are
owed, since credits go out one a cycle. A beat that passes an empty buffer is
therefore credited three cycles after it arrives (a beat in cycle c, the
pulse in cycle c + 3), so four credits keep one beat a cycle flowing.

Register port
=============

Handshake
---------

The register port uses a four-phase handshake on ``reg_clk``:

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds them until ``reg_ack`` rises.
2. The unit performs the access in the ``clk`` domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid in the cycle in which ``reg_ack``
   rises and stays valid while ``reg_ack`` is high. A write returns
   ``reg_rdata`` = 0.
3. The requester drops ``reg_req``.
4. The unit drops ``reg_ack``. The requester sends no new request until it
   has seen ``reg_ack`` low.

The unit registers ``reg_we``, ``reg_addr`` and ``reg_wdata`` in the
``reg_clk`` domain when it takes the request, and holds them while a request
toggle crosses into ``clk`` through a two-flop synchronizer. The ``reg_clk``
side takes a request only while a synchronized copy of the core's ready flag
is set. The acknowledge toggle returns through a two-flop synchronizer in
``reg_clk`` with the read data held stable. Counting the input register, the two synchronizers,
the access and the output register, ``reg_ack`` rises at most five
``reg_clk`` cycles after ``reg_req`` (50 ns) and falls at most five after
``reg_req`` falls, when ``reg_req`` rises at least one ``reg_clk`` cycle
after the post-reset sweep has ended and ``reg_rst_n`` has been released for
at least four ``reg_clk`` cycles. A request raised earlier than that also
waits for the synchronizer of the core-ready flag or for the register-side
reset synchronizer, and was acknowledged after six cycles in the testbench's
``resets`` run.
A request that meets a core reset or the post-reset sweep waits without an
acknowledge until both end. An access that the core side performed before the
reset took effect there (seven ``clk`` periods after ``rst_n`` falls) is
still acknowledged, so ``reg_ack`` can rise up to seven ``clk`` periods plus
four ``reg_clk`` periods after ``rst_n`` falls.

Register map
------------

Addresses are 32-bit word addresses. Every address bit is decoded, so an
address outside the map reads 0 and a write to it is ignored. Bits that are
not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 17 9 9 14 43

   * - address
     - register
     - access
     - bits
     - reset
     - field
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - 0x4254_5801 in release 1.1, 0x4254_5802 in release 1.2
     - block identifier
   * - 0x001
     - ``CONTROL``
     - RW
     - 3:0
     - 15
     - ``map_log2``, the map size S of level 0
   * - 0x002
     - ``TEX_BASE``
     - RW
     - 29:0
     - 0
     - texel region base, physical address bits 63:34
   * - 0x003
     - ``PT_BASE_LO``
     - RW
     - 31:0
     - 0
     - page-table base, physical address bits 53:22
   * - 0x004
     - ``PT_BASE_HI``
     - RW
     - 9:0
     - 0
     - page-table base, physical address bits 63:54
   * - 0x005
     - ``FLUSH``
     - W1S, RO
     - 0
     - 0
     - write 1 starts a flush, read 1 while a flush is pending
   * - 0x006
     - ``STATUS``
     - RO
     - 3:0
     - 0
     - see the status table
   * - 0x010
     - ``EVT_LOOKUPS``
     - RW0
     - 31:0
     - 0
     - lookups accepted on ``shd_req``
   * - 0x011
     - ``EVT_RESULTS``
     - RW0
     - 31:0
     - 0
     - results delivered on ``shd_res``
   * - 0x012
     - ``EVT_TEXEL_HITS``
     - RW0
     - 31:0
     - 0
     - taps that are not border taps and hit the texel cache on their first access
   * - 0x013
     - ``EVT_LINE_MISSES``
     - RW0
     - 31:0
     - 0
     - line misses sent to L2
   * - 0x014
     - ``EVT_MISS_MERGES``
     - RW0
     - 31:0
     - 0
     - taps merged into a pending miss register
   * - 0x015
     - ``EVT_PT_MISSES``
     - RW0
     - 31:0
     - 0
     - first-level page-table misses sent to the spine, one per
       ``ptw_req_valid``
   * - 0x016
     - ``EVT_L2PT_MISSES``
     - RW0
     - 31:0
     - 0
     - second-level page-table misses (sectors fetched)
   * - 0x017
     - ``EVT_FALLBACKS``
     - RW0
     - 31:0
     - 0
     - taps that fell back at least one level (one count per tap, however many steps)
   * - 0x018
     - ``EVT_BORDER_TAPS``
     - RW0
     - 31:0
     - 0
     - taps that took the border value

Access types: RO is read only, RW is read and write, W1S sets the bit on a
write of 1 and ignores a write of 0, and RW0 reads the counter and clears it
on any write, whatever the data.

Configuration and flush
-----------------------

A configuration write takes effect when the ``clk`` side performs it, which is
before ``reg_ack`` rises. It applies to every lookup accepted after its
acknowledge, except that texel lines and translations cached before the write
serve them until a flush. Lookups accepted while the write is in progress, and
lookups in flight, may see the old or the new value, in the tap arithmetic,
each translation step and each texel read on its own. Software therefore
changes ``CONTROL``, ``TEX_BASE``, ``PT_BASE_LO`` or ``PT_BASE_HI`` and then
flushes. A change of the page table in memory also needs a flush.

A write of 1 to ``FLUSH`` sets it. ``shd_req_ready`` is 0 from the cycle
after the ``clk`` side performs the write, and the write is acknowledged
without waiting for the flush. Every lookup accepted up to that cycle returns
its result. When every accepted lookup has delivered its result, no L2
request is waiting or has beats still due, the fill buffer is empty and the
second-level page-table cache is idle, the page-table caches, tag valid bits
and recent translations are swept. ``FLUSH`` then reads 0 and
``shd_req_ready`` rises again. Software polls ``FLUSH`` or ``STATUS``\ [1]
for the end.

Status
------

.. list-table::
   :header-rows: 1

   * - bit
     - meaning
   * - 0
     - sweep in progress in a flush
   * - 1
     - flush pending
   * - 2
     - lookups accepted and not yet delivered
   * - 3
     - an L2 request waiting or with beats still due, or the fill buffer not
       empty

Counters
--------

Counters are 32 bits and wrap. Events of several partitions in one cycle
are all counted. An event reaches its counter through registers. A lookup is
counted two cycles after its transfer on ``shd_req``, a result two cycles
after its transfer on ``shd_res``, and a sector fetch two cycles after its
request enters the L2 request register. A partition's event pulse is
registered at the partition boundary and once more at the spine, so it is
counted at most four cycles after the unit that sees it decides it. A
counter read after the unit has been idle for four cycles counts every event
before it.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - a counter write and an event of that counter in the same cycle
     - The counter is cleared, and the event is not counted.
   * - a configuration write with lookups in flight
     - Lookups accepted after the acknowledge use the new value, except that
       texel lines and translations cached before the write serve them until
       a flush. Lookups accepted while the write is in progress, and lookups
       in flight, may use either value, in each step on its own.
   * - a ``FLUSH`` write while a flush is pending
     - It joins the pending flush, and no second sweep follows.
   * - a configuration write while a flush is pending
     - It is performed at once. No lookup is accepted before the flush ends, so
       every later lookup uses the new value.
   * - a register request meets a core reset
     - A request that the ``clk`` side has not performed when the reset takes
       effect gets no acknowledge until the core reset and its sweep end. It
       is then performed, on the reset values. An access performed before the
       reset took effect is acknowledged as stated under Handshake, and a
       write's effect is then cleared by the reset.
   * - a register request meets a ``reg_rst_n`` reset
     - No acknowledge is given for it. It is performed once or not at all,
       and which of the two is free. The core keeps running. A request still
       held high when the reset ends is performed as a new request.
   * - a ``FLUSH`` write meets a core reset
     - A flush that is pending when the core reset arrives is dropped. The
       post-reset sweep clears the same state.
   * - two partitions miss the same texel line
     - Each partition sends its own request with its own id, and each
       receives its own four beats. Their order is free.
   * - two partitions miss the same page-table sector
     - A partition whose lookup in the second-level cache comes after the
       first sector is written hits. Otherwise each sends its own request
       with its own id, and the sector is fetched twice. Sector requests go
       out in rotating order among the partitions with one waiting, from
       the partition after the one sent last.
   * - beats of several requests at once
     - Beats of different ids interleave freely, and the beats of one line
       come in any order.
   * - a fill credit pulse and a fill beat in the same cycle
     - Both take effect. The beat uses a credit that the fabric held before
       the cycle.
   * - a spine-partition credit and a transfer in the same cycle
     - Both take effect, and the sender's count is unchanged.

Partition ports
===============

Every partition port but ``clk`` and the scan ports is registered at the
partition boundary. All ports are synchronous to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 61

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from spine registers
   * - ``lk_valid``
     - in
     - 1
     - lookup valid (credit based)
   * - ``lk_data``
     - in
     - 128
     - lookup
   * - ``lk_credit``
     - out
     - 1
     - one pulse per freed lookup-buffer entry
   * - ``res_valid``
     - out
     - 1
     - result valid (credit based)
   * - ``res_data``
     - out
     - 32
     - result
   * - ``res_credit``
     - in
     - 1
     - the spine freed an entry of this partition's result buffer
   * - ``ptw_req_valid``
     - out
     - 1
     - first-level page-table miss
   * - ``ptw_req_vpn``
     - out
     - 20
     - VPN of the miss
   * - ``ptw_req_credit``
     - in
     - 1
     - the spine took the page-table miss
   * - ``ptw_rsp_valid``
     - in
     - 1
     - reply to the outstanding page-table miss, always accepted
   * - ``ptw_rsp_data``
     - in
     - 19
     - resident [18], PPN [17:0]
   * - ``miss_valid``
     - out
     - 1
     - line miss (credit based)
   * - ``miss_data``
     - out
     - 29
     - miss register [28:27], line address [26:0]
   * - ``miss_credit``
     - in
     - 1
     - the spine freed a line-miss entry
   * - ``fill_valid``
     - in
     - 1
     - fill beat, always accepted
   * - ``fill_id``
     - in
     - 2
     - miss register
   * - ``fill_beat``
     - in
     - 2
     - beat of the line
   * - ``fill_data``
     - in
     - 256
     - beat data, one 64-bit word per bank
   * - ``cfg_map_log2``
     - in
     - 4
     - S from ``CONTROL``
   * - ``cfg_flush``
     - in
     - 1
     - one-cycle pulse: sweep now (the spine has drained the partition)
   * - ``evt_sweep_done``
     - out
     - 1
     - pulse at the end of each sweep, after reset and after ``cfg_flush``
   * - ``evt_texel_hit``, ``evt_line_miss``, ``evt_miss_merge``,
       ``evt_pt_miss``, ``evt_fallback``, ``evt_border_tap``
     - out
     - 1 each
     - event pulses for the counters
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, tied to 0 in the RTL and stitched after synthesis

Credits between spine and partition
-----------------------------------

Because every partition port is registered, each spine-partition stream
(``lk_*``, ``res_*``, ``ptw_req_*``, ``miss_*``) runs on credits. The sender
holds a count of the free entries in the receiver's buffer. It asserts valid
for one cycle per transfer, only while its count is at least 1, and the
count falls by one for each transfer. The receiver pulses its credit output
for one cycle for each entry that it frees, at most one a cycle, and the
count rises by one for each pulse. A credit pulsed in cycle c can carry a
transfer in cycle c + 1 at the earliest. A credit and a transfer in the same
cycle leave the count unchanged. No count ever exceeds its depth.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 16 42

   * - stream
     - sender
     - depth
     - count after reset
     - credit returned when
   * - ``lk_*``
     - spine
     - ``LK_DEPTH`` = 4
     - 0
     - the tap expander takes the lookup, from the partition's buffer or
       straight from the boundary register. After reset the partition pulses
       four credits, one a cycle, once its first sweep ends.
   * - ``res_*``
     - partition
     - ``RES_DEPTH`` = 4
     - 4
     - the result collector loads that partition's result into its output
       register, from the buffer or straight through
   * - ``ptw_req_*``
     - partition
     - 1
     - 1
     - the second-level page-table cache sends the reply, in the same cycle
       as ``ptw_rsp_valid``. The request stays in its one-entry buffer until
       then.
   * - ``miss_*``
     - partition
     - ``MISS_DEPTH`` = 2
     - 2
     - the miss arbiter loads the line miss from its two-entry buffer into
       the L2 request register

A credit pulse leaves the receiver from a register in the cycle after the
entry frees, except that the page-table credit comes with the reply. Every
credit is registered again on arrival, at the partition's boundary or at the
spine's input, before it is counted. The loop of each stream, from a
transfer to the first transfer that can reuse its credit when the receiver
frees the entry at once, is counted at the partition's pins:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - stream
     - loop (cycles)
     - path
   * - ``lk_*``
     - 5
     - boundary register, take, ``lk_credit`` register, spine credit
       register, count and ``shd_req_ready``
   * - ``res_*``
     - 4
     - output register load, ``res_credit`` register, boundary register,
       count
   * - ``ptw_req_*``
     - 6
     - second-level cache read and check, reply with its credit (three
       cycles after ``ptw_req_valid`` on a hit), boundary register, count
   * - ``miss_*``
     - 6
     - buffer, load into the L2 request register, ``miss_credit`` register,
       boundary register, count in the texel cache, two output registers

The lookup loop must stay within 16 cycles so that four lookup credits cover
a partition's rate of one lookup in four cycles, and it takes 5. A sector
fetch that misses in the second-level cache is answered one cycle after the
second of its two row writes.

No minimum time separates ``ptw_req_valid`` from its reply, or
``miss_valid`` from the fill beats of its line. The page-table reply and fill
beats are always accepted, because a partition
has only one page-table miss outstanding and its miss registers own the
space for their lines.

Port timing
===========

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - ports
     - external delay
     - inside the unit
     - note
   * - ``shd_*``
     - 356 ps
     - 506 ps
     - 888.9 - 356 - 27, less the capture derate
   * - ``l2_*``
     - 489 ps
     - 373 ps
     - 888.9 - 489 - 27, less the capture derate
   * - ``reg_*``
     - 5 ns
     - 5 ns
     - half the ``reg_clk`` period
   * - other ports in ``func``
     - 356 ps
     -
     -
   * - all ports in ``shift``
     - 5 ns
     -
     -

Every port is driven by BUFx4_ASAP7_75t_R and loaded with 10 fF. Port delays
count from the mean clock arrival at the port registers, not from the
``clk`` pin. Integration must therefore deliver ``clk`` to the neighbouring
blocks' registers at the same latency as the unit's own port registers, or
budget the difference in the neighbour's port delay. The clock latency from
the ``clk`` pin to the port registers is given after the first routed top.

The top's pins are on the south edge at the spine's foot, alternately on M5
and M7, in the shader core's pin order. That order is written down here at
RTL freeze and then held. Until then the floorplan places the groups from
west to east in this order: L2 fill, L2 request, ``rst_n``, ``clk`` and the
scan ports, shader request, shader result, and the register port with
``reg_rst_n`` and ``reg_clk``.
