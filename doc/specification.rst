=========================
Bohorok-TEX specification
=========================

Bohorok-TEX is the shadow-map sampler of one shader core. It accepts one
percentage-closer lookup per cycle, expands it into the four taps of its
bilinear footprint, translates every tap through a virtual page table, reads
the depth texels from a texel cache, compares them with the reference depth
and returns a 16-bit visibility. It is built in ASAP7 at 1.125 GHz (period
888.9 ps) as a top level, ``bohorok_tex``, which holds a spine and four
copies of one hardened partition, ``sampler_partition``.

Text marked ``[open: ...]`` depends on the RTL or on a routed design and is
completed from them.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - name
   * - levels and their sign-off configurations
     - ``bohorok_tex``, ``sampler_partition``
   * - core clock, 888.9 ps in ``func``, 10 ns in ``shift``
     - ``clk``
   * - register-port clock, 10 ns in both modes
     - ``reg_clk``
   * - resets, active low, asynchronous at the pin
     - ``rst_n`` (core), ``reg_rst_n`` (register port)
   * - modes
     - ``func``, ``shift``
   * - regroup buffer depth, 16 by default, 8 to 24 accepted
     - ``REGROUP_DEPTH``
   * - partition instances (partition number in request ids)
     - ``u_part_sw`` (0), ``u_part_nw`` (1), ``u_part_se`` (2), ``u_part_ne`` (3)

``REGROUP_DEPTH`` is a parameter of ``sampler_partition`` and
``regroup_buffer``. The top instantiates the partition without a parameter
override, so the default in ``sampler_partition`` is the one built.

Function
========

Lookup and result
-----------------

A lookup is 128 bits.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - bits
     - field
     - meaning
   * - 127:112
     - pixel tag
     - returned with the result
   * - 111:108
     - clip level L
     - level of the footprint
   * - 107:105
     - compare function
     - see the compare table
   * - 104
     - border value
     - pass (1) or fail (0) result of a border tap
   * - 103:100
     - offset u
     - signed texels at level L
   * - 99:96
     - offset v
     - signed texels at level L
   * - 95:64
     - u
     - FP32
   * - 63:32
     - v
     - FP32
   * - 31:0
     - reference depth
     - FP32

The result is 32 bits: pixel tag in bits 31:16 and visibility in bits 15:0.
Results leave in any order, and the pixel tag identifies them.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - code
     - function
     - tap passes when
   * - 0
     - NEVER
     - never
   * - 1
     - LESS
     - reference < texel
   * - 2
     - EQUAL
     - reference = texel
   * - 3
     - LEQUAL
     - reference <= texel
   * - 4
     - GREATER
     - reference > texel
   * - 5
     - NOTEQUAL
     - reference != texel
   * - 6
     - GEQUAL
     - reference >= texel
   * - 7
     - ALWAYS
     - always

The compare is an IEEE 754 comparison of the two FP32 values, so +0 equals
-0, every ordered compare (LESS, EQUAL, LEQUAL, GREATER, GEQUAL) is false when
either value is NaN, and NOTEQUAL is true when either value is NaN.

Tap arithmetic
--------------

The arithmetic below is bit accurate and is the one the reference model uses.
S is ``CONTROL.map_log2`` (0 to 15). Level L has a map of 2^(S-L) by 2^(S-L)
texels. If L > S, every tap of the lookup is a border tap. Otherwise n = S - L
and each axis (u with offset u, v with offset v) is computed as follows.

1. An FP32 denormal is taken as zero. NaN or infinity puts the axis out of
   range.
2. P = floor(u x 2^(n+8)), computed exactly from sign, exponent and mantissa
   and rounded toward minus infinity. If \|u x 2^(n+8)\| >= 2^24 the axis is
   out of range.
3. X = P - 128 + 256 x offset, as a signed value of at least 26 bits.
4. x0 = X >>> 8 (arithmetic shift, so a floor) and fx = X[7:0].

The taps are numbered in this order, with these weights:

.. list-table::
   :header-rows: 1

   * - tap
     - texel
     - weight
   * - 0
     - (x0, y0)
     - (256 - fx) x (256 - fy)
   * - 1
     - (x0 + 1, y0)
     - fx x (256 - fy)
   * - 2
     - (x0, y0 + 1)
     - (256 - fx) x fy
   * - 3
     - (x0 + 1, y0 + 1)
     - fx x fy

A weight is 17 bits (at most 65,536). A tap is in range when 0 <= x < 2^n and
0 <= y < 2^n. A tap out of range, and every tap of an axis out of range, is a
border tap. For example at u = 1.0, x0 = 2^n - 1 and fx = 128, so tap 1 lies
at x = 2^n and takes the border value.

Translation, fallback and border
--------------------------------

A page is 128 by 128 texels of FP32 depth (64 KB, 512 lines). A tap at level L
and texel (x, y), with x, y < 2^15, has page x px = x[14:7], page y
py = y[14:7] and virtual page number VPN = {L[3:0], py[7:0], px[7:0]} (20
bits). A physical page number (PPN) is 18 bits.

When the page is not resident, the tap falls back to level L+1 at texel
(x >> 1, y >> 1), at most three times (levels L+1, L+2 and L+3). A step that
would go past level 15 or past level S makes the tap a border tap without a
page lookup, so levels and page numbers never wrap. A tap that is still not
resident after its third fallback is a border tap. Fallback leaves the tap's
weight unchanged.

A border tap reads no texel. Its compare result is the lookup's border value.

Visibility
----------

The visibility is the sum of the weights of the taps that pass, saturated to
0xFFFF. The four weights of a lookup always add up to 65,536, so a lookup
whose four taps pass returns 0xFFFF.

Translation path
----------------

A tap's translation is looked up, in order, in the partition's two recent
translations, the partition's first-level page-table cache, the spine's
second-level page-table cache and the page table in memory. The two recent
translations hold VPN, resident bit and PPN and are replaced oldest first. They hold not-resident results too, so a
repeated fallback skips its SRAM reads. A first-level miss blocks the
partition's translator until the spine replies. The reply is written into the
first-level cache, resident or not, and the tap goes on with it.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 12 22 53 13

   * - level
     - unit
     - job
     - planned cells
   * - partition
     - ``tap_expander``
     - FP32 to fixed point, offsets, fractions and weights, four taps at one a cycle, slot allocation
     - 3,500
   * - partition
     - ``page_translator``
     - first-level page-table cache (256x32), two recent translations, fallback, one blocking miss to the spine
     - 2,500
   * - partition
     - ``regroup_buffer``
     - ``REGROUP_DEPTH`` taps, page match and issue in one cycle, taps waiting for fills
     - 7,000
   * - partition
     - ``texel_cache``
     - tag SRAM (32x46), four data banks (256x64), LRU, four miss registers with merge, fill beat buffer
     - 6,000
   * - partition
     - ``depth_filter``
     - eight lookup slots, FP32 compare, weight accumulation, result
     - 4,500
   * - partition
     - boundary registers, clock gates
     - lookup buffer, result register, credit counters
     - 1,500
   * - spine
     - ``request_input``
     - shader request register, distribution with rotating priority to a partition that holds a lookup credit
     - 800
   * - spine
     - ``result_collector``
     - four result buffers of ``RES_DEPTH``, rotating priority, output register
     - 1,200
   * - spine
     - ``l2_pagetable_cache``
     - second-level page-table cache (256x128), sector fetch
     - 3,000
   * - spine
     - ``l2_miss_arbiter``
     - line misses of four partitions and page-table sector misses onto ``l2_req``
     - 2,500
   * - spine
     - ``fill_return``
     - four-entry fill buffer, credits, routing of beats
     - 3,500
   * - spine
     - ``register_port``, ``register_file``
     - ``reg_clk`` handshake, crossing, configuration, flush, status and counters
     - 3,000

The partition totals 25,000 cells and the spine 14,000. ``REGROUP_DEPTH`` is
set at the first synthesis to bring the partition nearest 25,000 cells.
SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_256x64``,
``sram_256x32``, ``sram_32x46``, ``sram_256x128``, ``clock_gate``,
``sync_2ff`` and ``reset_sync``.

Inside the partition, units pass taps on valid/ready, except that the texel
cache hands every texel to the depth filter without back-pressure. The
regroup buffer issues one tap a cycle. It prefers a tap on the same physical
page (line address bits 26:9) as the tap issued last, and otherwise issues
the oldest. Page match and issue are decided in one cycle, and a tap that
arrives at an empty buffer issues in the same cycle. A tap that the texel
cache reports as waiting for a fill comes back to the buffer with its miss
register number and becomes eligible again when that miss register's fill is
complete. Border taps pass every unit in order and are issued like others.

Each partition takes one tap per cycle on a page-coherent stream. A lookup has
four taps, so four partitions sustain one lookup per cycle. The depth
filter's eight slots bound the lookups in flight in one partition.

Pipeline and latency
====================

The table counts every station of a lookup that hits in both caches on a
resident page in an otherwise idle unit. Cycle 0 is the cycle in which
``shd_req_valid`` and ``shd_req_ready`` are both high, and cycle k is the
k-th cycle after it. The latency is the number of the cycle in which
``shd_res_valid`` first carries the result.

.. list-table::
   :header-rows: 1
   :widths: 11 11 22 56

   * - tap 0
     - tap 3
     - unit
     - station
   * - 1
     - 1
     - spine
     - shader request register
   * - 2
     - 2
     - partition
     - boundary register on ``lk_*``
   * - 3 to 4
     - 7
     - ``tap_expander``
     - fixed point, offsets and weights, then one tap a cycle
   * - 5 to 6
     - 8 to 9
     - ``page_translator``
     - page-table cache read, tag and resident check
   * - 7
     - 10
     - ``regroup_buffer``
     - page match and issue (bypass when empty)
   * - 8 to 9
     - 11 to 12
     - ``texel_cache``
     - tag read, tag compare and bank address
   * - 10
     - 13
     - ``texel_cache``
     - bank address staging, for all four banks alike
   * - 11 to 12
     - 14 to 15
     - ``texel_cache``, ``depth_filter``
     - bank read, texel select and depth compare
   * - 13
     - 16
     - ``depth_filter``
     - accumulation
   * - 14
     - 17
     - boundary
     - partition result register, loaded when tap 3 is accumulated
   * - 18
     - 18
     - spine
     - result register, loaded straight from the partition when its buffer is empty

Taps 1 to 3 leave the tap expander in cycles 5 to 7 and follow tap 0 one
cycle apart, so the result is complete in the partition result register in
cycle 17 and reaches the spine's output register in cycle 18. The planned
latency is 18 cycles against the bound of 22, so four cycles are spare. Every
station added on the spine or in the partition uses one of them. The bank
address staging of cycle 10 exists because the outer bank column's address
registers sit in the channel between the two bank columns. Every bank takes
the same stage, so all four banks return data in the same cycle.

The latency measured in the ``test=latency`` run is [open: figure from the
testbench].

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 25 20 15 10 30

   * - memory
     - macro
     - outline (um)
     - count
     - word
   * - first-level page-table cache
     - fakeram7_256x32
     - 8.36 x 42.0
     - 4
     - valid, tag 12, resident, PPN 18
   * - texel tags
     - fakeram_32x46
     - 6.08 x 11.2
     - 4
     - one set a row, two ways of valid and 22-bit tag
   * - texel data
     - fakeram_256x64
     - 16.72 x 42.0
     - 16
     - row = {set, way, beat}
   * - second-level page-table cache
     - fakeram_256x128
     - 16.72 x 84.0
     - 1
     - four entries a row

Every macro has one port and reads in one cycle (218 ps clock to output in
the typical view, the only one the kit gives, so it is timed with a 10%
derate). It drives unknown data in a cycle after which it was not read, so
read data is captured only in the cycle after a read. The kit's models OR a
write into the old word, so the wrappers name behavioural models whose write
replaces the word for the testbench and the four-state simulation.

First-level page-table cache
----------------------------

Direct mapped, 256 entries, index {py[3:0], px[3:0]} and tag
{L[3:0], py[7:4], px[7:4]}.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid
   * - 30:19
     - tag
   * - 18
     - resident
   * - 17:0
     - PPN

Second-level page-table cache
-----------------------------

Direct mapped, 1,024 entries, four to a row. The index is
{py[4:0], px[4:0]} (10 bits), the row is index[9:2] and the entry e = index[1:0]
occupies row bits [32e+31 : 32e].

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid
   * - 30:21
     - tag {L[3:0], py[7:5], px[7:5]}
   * - 20
     - resident
   * - 19:18
     - zero
   * - 17:0
     - PPN

A miss fetches the 32-byte sector that holds the entry. The sector holds the
eight VPNs that share VPN[19:3]. These differ only in px[2:0], which is
index[2:0], so they share the tag and fill exactly two rows (index[2] = 0 and
1). Both rows are written before the reply is sent.

Page table in memory
--------------------

The entry of VPN v is the 32-bit little-endian word at PT_BASE + 4v: bit 31
resident, bits 17:0 PPN, bits 30:18 ignored. The table is 4 MB, and PT_BASE
is 4 MB aligned. The sector of v is bytes 32 floor(v/8) to 32 floor(v/8) + 31
of the table, and entry v mod 8 sits at fill data bits
[32(v mod 8)+31 : 32(v mod 8)].

Texel lines and banks
---------------------

A line is 128 bytes, an 8 by 4 tile of FP32 texels. A texel at (x, y) in its
page has the line address {PPN[17:0], y[6:2], x[6:3]} (27 bits) and sits at
lx = x[2:0], ly = y[1:0] in the line. Its byte offset in the line is

  32 {ly[1], lx[2]} + 8 {ly[0], lx[0]} + 4 lx[1].

The texel cache is 8 KB: 64 lines in 32 sets of two ways. The set is line
address bits 4:0, which is {y[2], x[6:3]}, and the tag is bits 26:5, which is
{PPN, y[6:3]}. A texel's bank is {y[0], x[0]} = {ly[0], lx[0]}, and its bank
row is {set[4:0], way, beat[1:0]} with beat = {ly[1], lx[2]}. Bit lx[1]
selects the low or high 32 bits of the 64-bit bank word. A bank holds
64 lines x 4 beats x 8 bytes = 2 KB in its 256 rows.

The four taps of a footprint use four different banks. Taps 0 and 1 have x0
and x0 + 1, which differ in bit 0 because they are consecutive integers, and
taps 0 and 2 differ in y[0] likewise. The four taps therefore take the four
values of {y[0], x[0]}. A tap that falls back uses halved coordinates, so a
footprint whose taps fall back unevenly can put two taps in one bank. This
costs nothing, because the texel cache reads one tap a cycle, and only limits
which bank words of a fill can be written beside it.

Each 256-bit fill beat holds one 64-bit word for each bank. Beat b carries
line bytes 32b to 32b + 31. From the byte offset above, the beat number is
offset bits 6:5 = {ly[1], lx[2]}, the 64-bit word within the beat is offset
bits 4:3 = {ly[0], lx[0]}, which is the bank, and offset bit 2 = lx[1] is the
half of the word. So fill data bits [64k+63 : 64k] of beat b are the word of
bank k at row {set, way, b}, and every bank is written once per beat. Four
beats of four words of two texels give the 32 texels of the line.

Tag row
-------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 45
     - way 1 valid
   * - 44:23
     - way 1 tag
   * - 22
     - way 0 valid
   * - 21:0
     - way 0 tag

The tag SRAM has no bit mask. Every tag write is a read-modify-write of the
whole row from a read in the cycle before, and fills to one set are
serialized, so a fill never writes back a stale copy of the other way. The
LRU state is one bit per set, held in flops.

Texel cache operation
---------------------

A tap that hits reads its bank word and hands the texel to the depth filter.
A tap that misses takes a free miss register, which sends a line miss to the
spine, and the tap returns to the regroup buffer to wait. A tap whose line
already has a pending miss register merges into it without a second request.
A partition has four miss registers.

Fill beats enter a small beat buffer. Each bank's word is written in a cycle
when the tap being read uses another bank. When the buffer would overflow,
taps stall for one cycle and the pending words are written. A tap whose line
equals the previous tap's line, with no fill to that set in between, reuses
the previous tag compare, which frees tag SRAM cycles for the tag
read-modify-write. A fill is complete when its four beats are written and
its tag row is updated. Its waiting taps then become eligible in the regroup
buffer.

The beat buffer's depth, the victim choice and the cycle of the tag write are
[open: from the texel cache RTL and the pipeline model].

Sweep and flush
===============

The first-level page-table caches (256 rows), the tag SRAMs (32 rows), the
second-level page-table cache (256 rows) and the recent translations are
cleared by a sweep after every core reset and on every flush. No lookup is
accepted during a sweep. A sweep takes at least 256 cycles.

A flush is started by writing 1 to ``FLUSH`` bit 0. ``shd_req_ready`` falls at
once, every accepted lookup returns its result, and the unit waits until no
L2 request is outstanding. The spine then pulses ``cfg_flush`` to every
partition, the sweep runs as after a reset, ``shd_req_ready`` rises again and
``FLUSH`` reads 0. Because the flush closes the request port
before draining, it completes under a steady lookup stream.

Hazards
=======

Each case below states the outcome, or that the order is free. Where the
order is free, only the counters and timing tell the orders apart, and the
results are those of the reference model.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - a tap hits a line while the fill of its victim way begins
     - The tap reads the texels of the line it hit. No word of the new line is
       written into that way between the tap's tag compare and its bank read.
       Whether the tap hits the old line or misses after the tag write is
       free, and only ``EVT_TEXEL_HITS`` and ``EVT_LINE_MISSES`` differ.
       [open: the cycle of the victim's tag write, from the texel cache RTL]
   * - a second miss to a line with a pending miss register
     - The tap merges into that miss register (``EVT_MISS_MERGES``), sends no
       request, and becomes eligible again when that fill is complete.
   * - two misses to one set in flight
     - Both misses hold their own miss registers and requests. Their fills are
       serialized, and each tag write keeps the other way as read in the cycle
       before it, so neither fill erases the other. The order of the two fills
       is the order in which their beats complete and is free. A waiting tap
       whose line has already been replaced again when it issues misses again.
   * - all four miss registers busy
     - A tap that misses and cannot merge returns to the regroup buffer and
       retries. [open: whether it waits for any fill or retries at once, from
       the texel cache RTL]
   * - a tap falls back across levels while a page-table miss is pending
     - The translator has one blocking miss, so the tap and every tap behind
       it wait. The reply is written into the first-level cache. A resident
       reply translates the tap. A not-resident reply starts the next fallback
       step, which may send the next miss. Taps leave the translator in order.
   * - two partitions miss on one page-table sector
     - Each partition receives the entry from memory. Two fetches of one
       sector write the same data, so their order is free. [open: whether the
       second request waits for the first fetch, from the spine RTL]
   * - a flush with lookups in flight
     - Every lookup accepted before ``shd_req_ready`` fell returns its
       result, translated with the state before the flush. No lookup is
       accepted until the sweep ends.
   * - a configuration write with lookups in flight
     - The value applies to every lookup accepted after the write's
       acknowledge. A lookup in flight may see either value, so software
       changes ``CONTROL``, ``TEX_BASE`` or ``PT_BASE`` and then flushes.
   * - a ``FLUSH`` write while a flush is pending
     - It joins the pending flush. No second sweep follows.
   * - a spine-partition credit return and a new transfer in the same cycle
     - Both take effect. The counter's next value is the count plus the credit
       minus the transfer, so it is unchanged.
   * - a register request meets a core reset
     - The request gets no acknowledge until the core reset and its sweep
       end. It is then performed on the reset configuration.
   * - a register request meets a ``reg_rst_n`` reset
     - The request gets no acknowledge. If the ``clk`` side had already
       performed it, its effect stays, otherwise it never happens, and which
       of the two is free. A request still asserted when the reset ends is
       performed as a new request.
   * - credits across a core reset
     - The fabric is reset with the core, so no fill beat or L2 request is in
       flight across the reset. Every credit counter returns to its reset
       value, the spine before the partitions. The partitions return their
       lookup credits and the unit its four fill credits only after the
       post-reset sweep, so no credit sent before the reset is counted after
       it.
   * - the regroup buffer full of taps waiting for fills
     - The buffer accepts no tap, the translator and the tap expander stall,
       the partition's lookup buffer fills and its lookup credits stop, and
       the spine sends lookups to the other partitions. Fills never wait for
       the regroup buffer, because fill beats are always accepted and the
       fill buffer drains without it, so the waiting taps become eligible as
       their fills complete.

Clocks
======

``clk`` runs at 888.9 ps in ``func`` and 10 ns in ``shift``. It is shared with
the memory fabric. ``reg_clk`` runs at 10 ns in both modes and is
asynchronous to ``clk``. Setup is met at SS, 0.63 V and 100 C with 5% OCV
derates, and hold at SS and FF. Uncertainty is 27 ps for setup and 8 ps for
hold.

The register port's request, address and write data cross into ``clk`` as a
qualified crossing behind a two-flop synchronizer of the request. The
acknowledge and read data return into ``reg_clk`` the same way. Address, data
and read data are held stable by the handshake while the qualifying signal is
synchronized. Every crossing is bounded by a maximum delay of one ``clk``
period (888.9 ps).

Every clock gate is a ``clock_gate``, an ICG whose enable is the unit's
enable ORed with its domain's synchronized reset, so gated registers see
edges while a synchronous reset is held. Its test enable is ``scan_en``.
[open: the list of clock gates, from the RTL]

Resets
======

Both resets are active low and asynchronous at the pin. Every flop has a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous
one. Each raw reset feeds only its own ``reset_sync`` (a two-flop synchronizer
and an output register). The synchronized core reset reaches each partition
through two spine register stages and the partition's boundary register on
``rst_n``. The clock of the domain must run while its reset is held.

Core reset alone
----------------

A core reset returns every ``clk`` flop to its reset value. Configuration
takes its reset values, the counters read 0, every buffer, slot and miss
register is empty, and lookups accepted before the reset return no result.
The fabric must be reset with the core. While the core is in reset or in its
post-reset sweep, ``shd_req_ready``, ``shd_res_valid``, ``l2_req_valid`` and
``l2_fill_credit`` are 0. After the sweep each partition returns its lookup
credits, the unit pulses ``l2_fill_credit`` four times, once a cycle, and
``shd_req_ready`` rises. The ``reg_clk`` domain keeps running, and a register
request that meets the core reset is held as stated under Hazards.

The cycles from the release of ``rst_n`` to the first accepted lookup and to
the first fill credit are [open: from the ``test=resets`` run].

Register-port reset alone
-------------------------

A ``reg_rst_n`` reset returns the ``reg_clk`` side of the register port to
its reset state, with ``reg_ack`` and ``reg_rdata`` at 0. The core keeps
running, and configuration and counters keep their values, because they live
in the ``clk`` domain. A request in progress is handled as stated under
Hazards.

Minimum reset lengths
---------------------

Each reset must last until every stage that it travels through is in reset at
once, so that no stage leaves reset while a later one still holds state from
before it. The figures below are derived from the planned structure and are
to be checked against the RTL.

The core reset, in ``clk`` periods:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - ``clk`` periods
   * - first synchronizer flop samples the asynchronous edge (worst case)
     - 1
   * - two-flop synchronizer
     - 2
   * - ``reset_sync`` output register (spine in reset)
     - 1
   * - two spine-to-partition reset registers
     - 2
   * - partition boundary register on ``rst_n`` (partitions in reset)
     - 1
   * - total on the ``clk`` side
     - 7 (6.2 ns)

The core reset also clears the ``clk`` side of the register handshake, whose
acknowledge crosses into ``reg_clk`` through a two-flop synchronizer. A level
change there is seen only if it lasts one ``reg_clk`` period for the
unaligned edge and two for the synchronizer, so the core reset must last
three ``reg_clk`` periods (30 ns). This is the longer requirement, so the
minimum core reset is 30 ns, rounded up to 34 ``clk`` periods (30.2 ns).

The register-port reset, in ``reg_clk`` periods:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - ``reg_clk`` periods
   * - first synchronizer flop samples the asynchronous edge (worst case)
     - 1
   * - two-flop synchronizer and output register (request register cleared)
     - 3
   * - ``clk`` side sees the request fall: two-flop synchronizer and its
       register, 3 ``clk`` periods (2.7 ns)
     - 1
   * - ``clk`` side's acknowledge falls and passes the ``reg_clk``
       synchronizer, which has no reset
     - 2
   * - total
     - 7 (70 ns)

After that length the ``reg_clk`` side leaves reset with a cleared handshake,
and an access in its first cycle is served normally.

Modes and scan
==============

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``reg_clk``
     - ``scan_en``
   * - ``func``
     - 888.9 ps
     - 10 ns
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1

In ``shift`` every clock gate passes the clock through its test enable. Flops
are swapped to SDFH scan flops after synthesis and stitched by location.
``clk`` and the scan ports are never registered at a boundary. No chain ends
on the first stage of a synchronizer.

The partition has four chains, ``scan_in[3:0]`` to ``scan_out[3:0]``,
declared in its RTL with ``scan_out`` tied to 0 until stitching. The top has
nine chains. Core chain k (0 to 7) runs from ``scan_in[k]`` through a spine
segment and two partition chains to ``scan_out[k]``. Chain 8 holds the
``reg_clk`` flops and is a plain connection from ``scan_in[8]`` to
``scan_out[8]`` in the RTL.

.. list-table::
   :header-rows: 1

   * - top chain
     - first partition chain
     - second partition chain
   * - 0 to 3
     - ``u_part_sw`` chain k
     - ``u_part_nw`` chain k
   * - 4 to 7
     - ``u_part_se`` chain k-4
     - ``u_part_ne`` chain k-4
   * - 8
     - none (``reg_clk`` flops)
     - none

Chain lengths are [open: from scan insertion].

Floorplan
=========

Partition
---------

The partition's macro area is 4 x 702.2 (banks) + 351.1 (page-table SRAM) +
68.1 (tag SRAM) = 3,228 um². Its 25,000 cells take about 3,200 um² after
scan insertion and about 3,650 um² after the clock tree and repair. At 54%
utilization, counted as cells and macros over the core, the core needs
(3,650 + 3,228) / 0.54 = 12,740 um². A 1:2 rectangle of that area is
79.8 by 159.6 um, so the outline is 80 by 160 um (12,800 um², 53.7%). It is
fixed from the first synthesis. The area outside the macros is 9,572 um², of
which the cells take 38% before keep-outs and channels.

Every pin is on the long edge that faces the spine, on M4. The 521
pins at two M4 tracks (0.096 um) take 50 um of the 160 um edge. They are
ordered so that each bus meets its unit: ``lk_*`` and ``ptw_*`` at the north
end beside the page-table SRAM, ``res_*``, ``cfg_*`` and ``clk`` at
mid-height, ``fill_*`` and ``miss_*`` at the south end beside the tag SRAM.

The macros stand in one column against the far long edge, stacked from the
south, with their pins (left edge, M4) facing the pin edge:

.. list-table::
   :header-rows: 1

   * - macro
     - y (um)
     - height (um)
   * - tag SRAM
     - about 4 to 15
     - 11.2
   * - four data banks, 2 by 2
     - about 19 to 103
     - 84.0
   * - page-table SRAM
     - about 116 to 158
     - 42.0

The macros take 137.2 um of the 160 um height, which leaves 22.8 um for the
edge margins and the gaps between them. The bank block is
2 x 16.72 + 10 = 43.4 um wide, with the 10 um logic channel between its two
columns holding the outer column's staging registers. About 36 um remain
between the pin edge and the bank block for the logic, which is placed in
data-flow order. Channels get soft blockages, and every macro pin gets room
for five hold buffers.

Top
---

The top is 216 by 328 um: two partition widths and the spine across
(2 x 80 + 56 = 216 um), and two partition heights and the 8 um channel
between north and south partitions up (2 x 160 + 8 = 328 um). The 8 um
channel is within the 12 um limit. ``u_part_se`` and ``u_part_ne`` are
placed as drawn (R0, pins facing west), and ``u_part_sw`` and ``u_part_nw``
mirrored (MY), so all four pin edges face the spine.

The spine is the 56 um strip between the partitions. The request, result and
L2 registers sit at its foot, with the second-level page-table SRAM
(16.72 by 84 um) and the fill buffer just above them. Buses to the north
partitions run up the spine and over the south partitions on M6 and M7. The
``lk_*`` pins of a north partition lie up to 345 um from the foot.

Every top pin is on the south edge at the spine's foot, in the shader core's
pin order, which is written down at RTL freeze and then held. The top has 597
pins. At two tracks on M5 (0.096 um) they would need 57.3 um, more than the
56 um foot, so they use M5 and M7. Shared about equally, M5 needs
299 x 0.096 = 28.7 um and M7 (two tracks of 0.064 um) 298 x 0.128 = 38.1 um.
The split and the order are [open: from the pin placement at RTL freeze].

Routing uses M1 to M5 in the partition. M6 and M7 run over the partitions,
and M8 and M9 carry the top's power.

Clock tree
==========

The partition's clock pin is at the middle of its pin edge, and its tree is
balanced to every flop and SRAM clock pin. The top's tree starts at the south
pin, runs a trunk up the spine and delivers the clock to the four partition
pins at one arrival, so that each partition's port registers and the spine
registers that face them are clocked together. The spine registers next to
the root are delayed to the common arrival. SRAM clock pins hang on the
register tree.

.. list-table::
   :header-rows: 1

   * - segment
     - insertion at SS
   * - clock port to partition clock pins
     - at most 230 ps
   * - partition clock pin to flop or SRAM clock pin
     - at most 330 ps
   * - total, against the 595 ps limit
     - at most 560 ps (35 ps margin)

The 276 um trunk needs about 215 ps at best, so flops and clock buffers are
LVT (named first), and clock wires are estimated and routed on M5 to M7 with
their own RC. With the platform's default clock wire (51 ohm/um) the trunk
alone takes about 280 ps. Skew is at most 100 ps across both levels and is
measured on flat timing. The insertion measured on the first routed
partition, with its spread, becomes the clock latency budget that all four
copies meet: [open: figure from the first routed partition].

Timing budgets
==============

A flop-to-flop path has 888.9 - 27 - 0.10 x insertion ps at SS. The 5% late
and early derates act on the launch and capture clock paths from the point
where they split, which is the root for a path across levels. At 575 ps of
insertion this gives 804 ps, and at the planned 560 ps 806 ps.

Port delays count from the mean clock arrival at the port registers. A shader
input or output has 888.9 - 356 - 27 = 506 ps between the port and its
register, and an L2 input or output 888.9 - 489 - 27 = 373 ps. The 5% derate
on the register's own clock path is taken from these, 28 ps at 560 ps of
insertion, so the port registers stand at the spine's foot. The register port
has half its period (5 ns).

A spine register at the foot reaches a north partition's ``lk_*`` pins, up to
345 um away, in about 410 ps on buffered M7, within one cycle. The
partition's port budgets are derived from the top's placed paths, with hold
margin at the boundary registers, and are written in the partition's own
sign-off configuration: [open: from the first placed top].

Power
=====

The partition's grid has M1 and M2 rails and M5 straps across the SRAMs' M4
supply pins, with its supply pins on M5. The top has M8 and M9 straps and
stacks vias through M6 and M7 to the partitions' M5 pins and to the spine's
own grid. The static IR drop limit of 3% per rail is shared out as 1.0% for
the partition and 2.0% for the top, because the drops of the two levels add.
The top's drop includes the partitions' current. Macro power is 1.5 mW per
256x64, 1.0 mW per 256x32, 0.4 mW per 32x46 and 2.5 mW per 256x128.

Cells are LVT, RVT and SLVT. SLVT is used only where repair needs it, at most
32% of cells at each level. Hold buffers stay under 10% of cell area at each
level.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - target
     - measured
   * - ``lookups_per_cycle``
     - ``test=workload``, sustained and page coherent, with a stream whose
       pages fall back one level and with line misses
     - at least 0.99
     - [open]
   * - ``hit_latency_cycles``
     - ``test=latency``, single lookups into an idle unit, hits in both
       caches on resident pages
     - at most 22
     - [open]

Utilization, skew, insertion delay, SLVT share, hold-buffer area, the
outline and the pin order are measured by the project's own scripts.

Protocol models
===============

Two Murphi models check the protocols of the unit for ownership, data,
order and deadlock, at the smallest size at which requests collide.
``model/protocol.m`` models the messages between spine, partitions and
fabric, and ``model/pipeline.m`` the regroup buffer and texel cache pipeline
cycle by cycle, with its tag read-modify-write and fills. ``make model`` runs
them.

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 30

   * - model
     - size and what is left out
     - found or decided
     - test made from it
   * - ``model/protocol.m``
     - [open]
     - [open]
     - [open]
   * - ``model/pipeline.m``
     - [open]
     - [open]
     - [open]
