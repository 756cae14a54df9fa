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
   * - regroup buffer depth, 15 as built, 8 to 24 accepted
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
Results leave in any order, and the pixel tag identifies them. Every
accepted lookup returns its result. The choices between waiting taps, results
and requests each pass a request over a bounded number of times (sections
Units, Texel cache operation and Hazards).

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
either value is NaN, and NOTEQUAL is true when either value is NaN. NEVER and
ALWAYS do not look at the values. A denormal depth (exponent field 0, mantissa
not 0) is treated by release:

* Release 1.1 compares a denormal reference or texel depth by value.
* Release 1.2 takes a denormal reference or texel depth as zero of its sign
  before the compare, as the tap arithmetic does with a denormal coordinate.

In release 1.2 a denormal therefore equals +0, -0 and every other denormal,
is greater than every negative normal and less than every positive normal.
NaN, infinity, NEVER and ALWAYS keep their rules. The two releases can give
different results only when both depths have an exponent field of 0, at least
one of them is a denormal and their bit patterns differ. Examples:

.. list-table::
   :header-rows: 1

   * - reference
     - texel
     - function
     - release 1.1
     - release 1.2
   * - 0x0000_0001
     - 0x8000_0001
     - EQUAL
     - fails
     - passes
   * - 0x0000_0001
     - 0x0000_0000
     - GREATER
     - passes
     - fails
   * - 0x807F_FFFF
     - 0x8000_0000
     - LESS
     - passes
     - fails
   * - 0x0000_0001
     - 0x0080_0000
     - LESS
     - passes
     - passes
   * - 0x8000_0001
     - 0x8080_0000
     - GREATER
     - passes
     - passes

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
translations hold VPN, resident bit and PPN. They hold not-resident results
too, so a repeated fallback skips its SRAM reads. A first-level hit and a
page-table reply are both entered. An entry with the same VPN is updated in
place and keeps its age, otherwise the entry entered first is replaced. A hit
in the recent translations does not change the order. When a reply and a
first-level hit arrive in the same cycle, the reply is entered. The sweep
clears both entries.

A first-level miss blocks the partition's translator until the spine replies.
While the miss is outstanding no tap is issued to the first-level cache. The
missing tap waits in a two-entry retry queue, and so does a tap that needs a
fallback step after a first-level read. The reply is written into the
first-level cache and the recent translations, resident or not, and the
waiting tap is issued again from the retry queue ahead of new taps. Taps can
therefore leave the translator out of order.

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
     - tag SRAM (32x46), four data banks (256x64), LRU, four miss registers with merge, a fill queue for each bank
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

The plan gives the partition 25,000 cells and the spine 14,000.
``REGROUP_DEPTH`` is 15. At synthesis the partition has 25,059 cells at a
depth of 14, 25,248 at 15 and 25,539 at 16 (run 005). Over
32 draws of the sustained workload's footprints (seeds 0 to 31, RTL of
9f4ab94, run 047; see Figures) the rate in lookups a cycle is:

.. list-table::
   :header-rows: 1

   * - ``REGROUP_DEPTH``
     - lowest
     - median
     - highest
     - draws below 0.99
   * - 14
     - 0.9879
     - 0.9897
     - 0.9910
     - 23 of 32
   * - 15
     - 0.9891
     - 0.9907
     - 0.9925
     - 8 of 32
   * - 16
     - 0.9896
     - 0.9914
     - 0.9930
     - 2 of 32

A depth of 14 comes nearest 25,000 cells, but most of its draws fall below
the 0.99 lookups a cycle of Figures. 15 is the smallest depth whose median
draw meets it. No depth from 14 to 16 meets it at every draw. The spine
has 16,591 cells after placement (the first top placement run).
SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_256x64``,
``sram_256x32``, ``sram_32x46``, ``sram_256x128``, ``clock_gate``,
``sync_2ff`` and ``reset_sync``.

Inside the partition, units pass taps on valid/ready, except that the texel
cache hands every texel to the depth filter without back-pressure. The
depth filter sums a lookup's taps in any order, so taps need not keep their
order between units.

The regroup buffer issues one tap a cycle into its issue register. The last
page is the physical page (line address bits 26:9) of the last tap issued
that is not a border tap. Page match and issue are decided in one cycle, in
this order of choice:

1. the oldest eligible stored tap on the last page, where a border tap
   matches any page;
2. the oldest eligible stored tap not on the last page;
3. the arriving tap, when no stored tap is eligible, so that a tap that
   arrives at an empty buffer is issued in the cycle it arrives.

An arriving tap that is not issued is stored and takes part in the choice
from the next cycle. A skid register behind the issue register takes the
chosen tap while the texel cache holds the issue register. A tap that the
texel cache reports as waiting for a fill comes back with its miss register
number and is stored in the next cycle, as the youngest entry, like an
arriving tap. No arriving tap is taken in that cycle. The tap becomes eligible again when that
miss register's fill is complete, and it is stored eligible if the fill
completes as it comes back, or if the texel cache sends it back eligible
(``replay_retry``, section Texel cache operation). The buffer takes an arriving tap only while its
stored taps, its issue and skid registers and the taps sent to the texel
cache in the last three cycles that are not border taps number fewer than
``REGROUP_DEPTH``, so a tap that comes back always has an entry.

The first rule has an age limit. The buffer counts the taps issued by it while
an eligible stored tap is not on the last page, and after 16 of them the next
issue is made by the second rule. Every issue by the second rule clears the
count. A page-coherent stream therefore still issues one tap a cycle, and an
eligible stored tap sees a tap at least as old as itself issued in every 18
issue cycles (cycles with the skid register empty). Every entry is stored as
the youngest, so the taps older than it are fixed when it is stored, and it is
issued within 18 x ``REGROUP_DEPTH`` issue cycles of becoming eligible (270 at
the built depth of 15), however many taps come back in that time.

Each partition takes one tap per cycle on a page-coherent stream. A lookup has
four taps, so four partitions sustain one lookup per cycle. The depth
filter's eight slots bound the lookups in flight in one partition. Finished
results leave the depth filter in rotating order, from the slot after the one
that left last, so a finished result waits for at most seven other results. A
lookup's fourth tap goes straight to the result port only when no finished
result waits.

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
     - ``texel_cache``
     - bank read and texel select
   * - 13
     - 16
     - ``depth_filter``
     - texel staged with its slot's compare function, reference depth and weight
   * - 14
     - 17
     - ``depth_filter``
     - depth compare and weight gating
   * - 15
     - 18
     - ``depth_filter``, boundary
     - accumulation into the partition result register, loaded when tap 3 is accumulated
   * - 19
     - 19
     - spine
     - result register, loaded straight from the partition when its buffer is empty

Taps 1 to 3 leave the tap expander in cycles 5 to 7 and follow tap 0 one
cycle apart, so the result is complete in the partition result register in
cycle 18 and reaches the spine's output register in cycle 19. The latency is
19 cycles against the bound of 22, so three cycles are spare. Every station
added on the spine or in the partition uses one of them. The texel staging in
cycle 13 (tap 0) was added because the slot select, the FP32 compare and the weight
gating did not fit one cycle at placement (211.7 ps short). The bank address
staging in cycle 10 exists because the outer bank column's address registers
sit in the channel between the two bank columns. Every bank takes the same
stage, so all four banks return data in the same cycle.

The measured latency is 19 cycles in the bench's latency run on the RTL of
e90397e (``test=latency``).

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
derate). Its clock is gated with its ``ce`` (section Clocks), so in a cycle
without a read its output keeps the last value, or goes unknown if the
macro was clocked without ``ce`` during a reset or in shift. Read data is
therefore captured only in the cycle after a read. The kit's models OR a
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

A tap is read from the tag SRAM in the cycle after its issue and compared in
the next. A tap on the same set as the last tap taken before it reuses the
row held from that tap instead of reading the SRAM. Every tag write to that
set also updates the held row, and a row written in the cycle of a compare is
forwarded to it. A tap that hits reads its bank word within two cycles of its
compare and hands the texel to the depth filter. No tap is held anywhere
after its compare. A hit on a way that a busy miss register owns counts as a
miss, because the fill of that way may already be under way.

A tap that misses is handled in this order:

1. It merges into a busy miss register on the same line, whether or not that
   register's line miss has been sent (``EVT_MISS_MERGES``).
2. It takes the lowest-numbered free miss register if the set has a victim
   way. The register records the line and the way, and no tag is written
   yet.
3. It waits on the lowest-numbered busy miss register of its own set,
   otherwise on the lowest-numbered busy miss register.
4. With no miss register busy, it goes back eligible at once
   (``replay_retry``) and is issued again.

In the first three cases the tap goes back to the regroup buffer with the
miss register number and becomes eligible when that register's fill
completes. A tap that waited without a register then misses again and
competes with the other missing taps for a free register, and which of them
takes it is free. The texel cache never stalls on a miss.

The victim is the LRU way if it is neither owned by a busy miss register nor
fresh, otherwise the other way under the same condition. A way is fresh from
its fill until a tap hits it, and a fresh way is never a victim, so that the
taps waiting for a fill cannot be starved by later misses to the same set.
A set whose two ways are both fresh or owned therefore has no victim. If no
miss register is busy, both ways are fresh, and the taps they wait for are
already eligible in the regroup buffer. The missing tap is then sent back
eligible (case 4) and takes a way once one of those taps has hit it. The LRU
bit is updated by every hit and by every fill completion, which makes the
filled way the most recent.

Line misses leave one a cycle, in rotating order among the registers not
yet sent, from the register after the one sent last, while the texel cache holds a line-miss credit (``MISS_DEPTH``).

Each bank has a fill queue of four words. A word of a fill beat is written
into its bank in the cycle it arrives unless a tap reads that bank in that
cycle or older words of that bank wait. Otherwise it joins the bank's queue,
whose head is written in the next cycle in which no tap reads the bank. A tap
is refused at issue when its bank's queued words and the taps already on
their way to that bank number four or more, so every word finds room.

A fill is complete when all four beats have arrived and no word of the line
is left in a bank queue. Completions are made one at a time, the
lowest-numbered register first. The tag row is read in one cycle and written
in the next with only the filled way changed (valid, with the new tag), and
the miss register is free from the write. During those two cycles a tap that
cannot reuse the held row is not taken, so fills to one set are serialized
and no fill writes back a stale copy of the other way.

The texel cache's sweep takes 32 cycles. It clears the tag rows, LRU and
fresh bits, miss registers, bank queues and the held row.

Sweep and flush
===============

The first-level page-table caches (256 rows), the tag SRAMs (32 rows), the
second-level page-table cache (256 rows) and the recent translations are
cleared by a sweep after every core reset and on every flush. A partition
starts its sweep in the first cycle after its reset or on ``cfg_flush``, and
pulses ``evt_sweep_done`` when its translator and texel cache have both
finished. A partition buffers lookups that arrive during a sweep but takes
none of them. In the second-level cache the sweep has priority over fill
writes, and fill writes over lookups. A sweep takes at least 256 cycles.

A flush is started by writing 1 to ``FLUSH`` bit 0. If the write is performed
in the ``clk`` domain in cycle w, ``shd_req_ready`` is 0 from cycle w+1 and
``FLUSH`` reads 1. The unit is drained when every accepted lookup has
delivered its result, no L2 request is waiting or has beats still due, the
fill buffer is empty and the second-level page-table cache is idle. The spine
then pulses ``cfg_flush`` to all four partitions and starts the sweep of the
second-level cache on the same edge. When that sweep has ended and all four
``evt_sweep_done`` pulses have arrived, ``FLUSH`` reads 0 and
``shd_req_ready`` can rise again. Because the flush closes the request port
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
     - A tap compared before the miss takes the way hits and reads the old
       line. It reads its bank within two cycles of the compare, while the
       first word of the new line can reach the bank only after the line
       miss has crossed the spine and the fabric. From the cycle the miss
       takes the way, a tap to the old line misses, because the way is owned,
       and fetches the line again into another way or waits. No tag is
       written until the fill completes.
   * - a second miss to a line with a pending miss register
     - The tap merges into that miss register (``EVT_MISS_MERGES``), whether
       or not its line miss has been sent. It sends no request and becomes
       eligible again when that fill is complete. A tap that merges in the
       cycle of that fill's tag write is stored eligible.
   * - two misses to one set in flight
     - Each takes its own miss register and sends its own request. The
       second takes the other way as its victim, because the first way is
       owned. If the other way is fresh, the second tap waits on the first
       register instead. The fills complete one at a time, in the order in
       which their last words reach the banks, which is free. Each tag write
       keeps the other way as read in the cycle before it, so neither fill
       erases the other. A waiting tap whose line has been replaced again
       when it issues misses again.
   * - all four miss registers busy
     - A tap that misses and cannot merge waits on the lowest-numbered busy
       register of its set, otherwise on the lowest-numbered busy register.
       It becomes eligible when that fill completes and then misses again.
       The same holds when both ways of the set are owned.
   * - both ways of a set fresh, no miss register busy
     - The set has no victim and there is no fill to wait for. The tap goes
       back to the regroup buffer eligible and is issued again. It takes a way
       once a tap that the way was filled for has hit it.
   * - a tap falls back across levels while a page-table miss is pending
     - The translator has one blocking miss. No tap is issued to the
       first-level cache until the reply, and the missing tap and at most one
       tap checked behind it wait in the retry queue. The reply is written
       into the first-level cache and the recent translations. The missing
       tap is issued again first: a resident reply translates it, and a
       not-resident reply starts the next fallback step, which may send the
       next miss. Taps may leave the translator out of order.
   * - two partitions miss on one page-table sector
     - Each partition's miss is looked up in the second-level cache on its
       own, and misses are not merged across partitions. A lookup made after
       the first sector's rows are written hits. One made before sends its own
       request, so the sector is fetched twice and ``EVT_L2PT_MISSES`` counts
       two. Sector requests go out in rotating order among the
       partitions with one waiting, from the partition after the one sent
       last, so a sector request waits for at most three others. The
       chosen request waits in a register of its own until the miss arbiter
       takes it, and the next is chosen as it leaves. Both
       fetches write the same data, so their order is free.
   * - a flush with lookups in flight
     - Every lookup accepted up to the cycle of the ``FLUSH`` write returns
       its result, translated with the state before the flush. No lookup is
       accepted until the sweep ends.
   * - a configuration write with lookups in flight
     - The value takes effect when the ``clk`` side performs the write, which
       is before ``reg_ack`` rises. It applies to every lookup accepted after
       the acknowledge, except that texel lines and translations cached
       before the write serve them until a flush. A lookup accepted while the
       write is in progress, or in flight, may see either value, in each
       step on its own, so software changes ``CONTROL``, ``TEX_BASE`` or
       ``PT_BASE`` and then flushes.
   * - a ``FLUSH`` write while a flush is pending
     - It merges with the pending flush. No second sweep follows.
   * - a spine-partition credit return and a new transfer in the same cycle
     - Both take effect. The counter's next value is the count plus the credit
       minus the transfer, so it is unchanged.
   * - a register request meets a core reset
     - The ``clk`` side performs no access while the core is in reset or in
       its post-reset sweep, and the ``reg_clk`` side launches no request
       until it has seen the core ready. The held request is performed after
       the sweep, on post-reset values. An access that the ``clk`` side
       performed before the reset took effect is still acknowledged, and a
       write's effect is then cleared by the reset.
   * - a register request meets a ``reg_rst_n`` reset
     - The core keeps running. The request gets no acknowledge, and it is
       performed once or not at all, which of the two is free, whatever the
       skew between the crossing paths. The reset lowers the running flag
       first, clears the request toggle one ``reg_clk`` period later and
       raises the flag again only with the toggle at 0, so the ``clk`` side
       never sees the toggle move without a request. A request still
       asserted when the reset ends is performed as a new request.
   * - credits across a core reset
     - The fabric is reset with the core, so no fill beat or L2 request is in
       flight across the reset. Every credit counter returns to its reset
       value, the spine before the partitions. A credit that a partition sent
       before its own reset reaches the spine while the spine is still in
       reset and is dropped. The partitions return their lookup credits and
       the unit its four fill credits only after the post-reset sweep, so no
       credit sent before the reset is counted after it.
   * - the regroup buffer full of taps waiting for fills
     - The buffer takes no arriving tap, the translator and the tap expander
       stall, the partition's lookup buffer fills and its lookup credits stop,
       and the spine sends lookups to the other partitions. Every tap that
       comes back from the texel cache has an entry reserved for it. Fill
       beats are always accepted and the fill buffer drains without the
       regroup buffer, so the waiting taps become eligible as their fills
       complete.

Clocks
======

``clk`` runs at 888.9 ps in ``func`` and 10 ns in ``shift``. It is shared with
the memory fabric. ``reg_clk`` runs at 10 ns in both modes and is asynchronous
to ``clk``. ``reg_clk`` may stop between register accesses, while ``reg_req``
and ``reg_ack`` are low. Setup is met at SS, 0.63 V and 100 C with 5% OCV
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
The partition has 70 gates and the spine 22.

.. list-table::
   :header-rows: 1
   :widths: 14 26 50 10

   * - level
     - unit
     - gated registers
     - gates
   * - partition
     - boundary
     - lookup buffer entries, one gate each, each bank's quarter of the
       fill word (with ``fill_valid``), and the page-table reply (with
       ``ptw_rsp_valid``)
     - 9
   * - partition
     - ``tap_expander``
     - conversion registers, held footprint position
     - 2
   * - partition
     - ``page_translator``
     - retry queue entries and output entries, one gate each
     - 5
   * - partition
     - ``regroup_buffer``
     - entries, one gate each
     - ``REGROUP_DEPTH``
   * - partition
     - ``texel_cache``
     - bank fill queue entries, four for each bank
     - 16
   * - partition
     - ``depth_filter``
     - descriptor and weights of each slot
     - 16
   * - partition
     - SRAM wrappers
     - page-table SRAM, tag SRAM and the four bank SRAMs, one gate each
     - 6
   * - spine
     - ``request_input``
     - lookup register
     - 1
   * - spine
     - ``result_collector``
     - result buffer of each partition, output register
     - 5
   * - spine
     - ``l2_pagetable_cache``
     - captured sector
     - 1
   * - spine
     - ``l2_miss_arbiter``
     - line-miss buffer of each partition, output register
     - 5
   * - spine
     - ``fill_return``
     - input register, four buffer entries, fill register
     - 6
   * - spine
     - ``register_file``
     - configuration, counters
     - 2
   * - spine
     - ``register_port``
     - held request (``reg_clk``)
     - 1
   * - spine
     - SRAM wrapper
     - second-level page-table SRAM
     - 1

Each SRAM wrapper gates its macro's clock with its ``ce``. A macro therefore
sees a rising clock edge in a cycle in which it reads or writes, in every
cycle while its domain's reset is held, and in every cycle of shift
(``scan_en`` high). Any check on the macros' clock edges must allow for the
last two. With its clock stopped a macro keeps its output. The enable has
its setup at the gate's clock pin, which is clocked earlier than the macro
by the gate's delay. Gating takes the SRAMs' clock power down by the share
of cycles without an access, since each macro's timing view charges a fixed
energy on every clock edge whatever ``ce_in`` does. In the workload ``ce`` is
high 4.4% of the cycles on the page-table SRAM, 21 to 23% on each bank SRAM
and 27.9% on the tag SRAM.

Resets
======

Both resets are active low and asynchronous at the pin, and both must be
applied at power-up. Every flop has a synchronous reset or none, because no
ASAP7 scan flop has an asynchronous one. Each raw reset feeds only its own
``reset_sync`` (a two-flop synchronizer and an output register). The
synchronized core reset reaches each partition through one spine register,
placed near it, and the partition's register on ``rst_n``. The regroup buffer
and the texel cache register it once more. The clock of the domain must run
while its reset is held.

Core reset alone
----------------

A core reset returns every ``clk`` flop to its reset value. Configuration
takes its reset values, the counters read 0, every buffer, slot and miss
register is empty and a pending flush is dropped. The fabric must be reset
with the core. From the fourth ``clk`` edge after ``rst_n`` falls until the
post-reset sweep ends, ``shd_req_ready``, ``shd_res_valid``, ``l2_req_valid``
and ``l2_fill_credit`` are 0. Until that edge the ports work as usual, and a
lookup whose result has not been delivered by that edge, including one taken
after ``rst_n`` fell, returns no result. The
``reg_clk`` domain keeps running, and a register request that meets the core
reset is held as stated under Hazards.

The reset takes effect in stages, counted in ``clk`` edges after ``rst_n``
falls:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage cleared
     - ``clk`` edges
   * - spine (two synchronizer flops, output register, then the flops)
     - 4
   * - partition boundary registers and units (spine reset register,
       partition reset register, then the flops)
     - 6
   * - regroup buffer and texel cache (their own reset register)
     - 7

After the release, each partition starts its sweep in its first cycle out of
reset, and the spine starts the sweep of the second-level cache. When the
spine has seen its own sweep end and all four ``evt_sweep_done`` pulses, the
unit pulses ``l2_fill_credit`` four times, once a cycle, and each partition
has returned its four lookup credits, so ``shd_req_ready`` rises. The first
lookup can be accepted, and the first fill credit is pulsed, about 268 cycles
after ``rst_n`` rises: three edges through ``reset_sync``, two reset
registers to the partition, the 256 rows of the first-level sweep, and five
registers that carry its end to the spine and open the intake. The fill
credits therefore come at least 257 cycles after the core reset ends.

Register-port reset alone
-------------------------

A ``reg_rst_n`` reset returns the ``reg_clk`` side of the register port to
its reset state, with ``reg_ack`` and ``reg_rdata`` at 0 from at most four
``reg_clk`` edges after the pin falls. The ``clk`` side's acknowledge toggle
and read data are cleared by this reset alone, through a synchronized copy of
the register port's running flag, and not by the core reset. The core keeps
running, and configuration and counters keep their values, because they live
in the ``clk`` domain. A request in progress is handled as stated under
Hazards.

Minimum reset lengths
---------------------

With its clock running, a synchronous reset clears each stage at the first
edge at which the stage sees it, and every register on the way passes the
reset on at its full length. A reset must therefore last until the state that
it clears can no longer be refilled from a stage that is not yet in reset.

The ``clk`` side needs 5 ``clk`` periods of core reset. The spine is cleared
at edge 4 and the partitions' boundary registers at edge 6, so the last
credits and results that a partition sent before its reset are captured by
the spine's input registers at edge 6. The spine must still be in reset at
edge 7 to drop them, which takes its synchronized reset for edges 4 to 7 and
the pin low for one period more, because the pin is sampled asynchronously.
The specified minimum core reset is 34 ``clk`` periods (30.2 ns), which is
three ``reg_clk`` periods, so that a reset timed in the ``reg_clk`` domain is
long enough. The testbench applies exactly 34.

The register-port reset needs 3 ``reg_clk`` periods while ``clk`` runs. The
synchronized reset clears the register port's running flag at its first edge
and the request toggle at its second. The ``clk`` side sees the flag fall
through its synchronizer and clears its acknowledge toggle within three
``clk`` periods (2.7 ns, less than one ``reg_clk`` period), and the cleared
toggle crosses back through the ``reg_clk`` synchronizer, which has no reset,
in two more ``reg_clk`` periods. Until both toggles read 0 the port takes no
request. The ``reg_clk`` side then leaves
reset with both toggles at 0, and an access in its first cycle is served
normally. The specified minimum register-port reset is 7 ``reg_clk`` periods
(70 ns), which the testbench applies.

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

In the scan stitching of runs 003 and 004 each partition chain holds 1,349
flops (5,396 a partition), each top core chain a spine segment of 424 flops
ahead of its two partition chains (3,122 flops), and chain 8 the 90 ``reg_clk``
flops. At 10 ns a core chain shifts in 31.2 us.

Floorplan
=========

Partition
---------

The outline is set by the synthesized netlist at 54% utilization, counted as
cells and macros over the core, in a 1:2 rectangle. In the floorplan of run
006 the cells take 3,538 um² and 5,668 flops, whose swap to SDFH scan flops
adds 413 um². An allowance of 14% for the clock tree and repair gives
(3,538 + 413) x 1.14 = 4,504 um² of placed cells. The macros take
4 x 702.2 (banks) + 351.1 (page-table SRAM) + 68.1 (tag SRAM) = 3,228 um². The
core needs (4,504 + 3,228) / 0.54 = 14,319 um², which is 84.62 by 169.29 um
on the site and row grid. With a margin of 1.08 um (one M4 track pitch) on
every side, the partition is 86.78 by 171.45 um. The outline follows the
synthesized netlist until it is fixed at RTL freeze. The script raises the
outline if the core is lower than the 156 um that the macro column needs.

Every pin is on the long edge that faces the spine, on M4. The 521 pins are
placed in groups so that each bus meets its unit: ``fill_*`` and ``miss_*``
at the south end beside the tag SRAM, ``res_*`` and ``cfg_*`` below ``clk``
at mid-height with ``rst_n``, ``evt_*`` and the scan ports above it, and
``lk_*`` and ``ptw_*`` at the north end beside the page-table SRAM.

The macros stand in one column against the far long edge, stacked from the
south, with their pins (left edge, M4) facing the pin edge. Their origins lie
on a 2.16 um grid from the die's origin, which is a multiple of both the row
pitch and the M4 track pitch, so every SRAM pin lies on an M4 track. The
positions below are measured from the south edge of the partition:

.. list-table::
   :header-rows: 1

   * - macro
     - y (um)
     - height (um)
   * - tag SRAM
     - 4.32 to 15.52
     - 11.2
   * - four data banks, 2 by 2
     - 19.44 to 104.64
     - 84.0 and a 1.2 um gap
   * - page-table SRAM
     - 127.44 to 169.44
     - 42.0

The bank block is 2 x 16.72 + 10 = 43.44 um wide. The channel between its two
columns has no rows, because a channel that can be entered only at its ends
cannot be reached by the clock tree without a detour round a bank. The outer
banks' pins are wired up the channel from the rows below and above the banks.
Rows stop 1.08 um above and below every macro and 4.32 um short of its sides,
because every side that faces rows carries the macro's pins. In front of the
pins a soft blockage leaves room for five hold buffers an input pin, and
channels narrower than 6 um between stacked macros get soft blockages.

The SRAM pins are 24 nm squares on M4 at the macro's west edge, inside the
macro's M4 obstruction. Where an M3 track crosses them, the router reaches for a
via inside the obstruction and finds no path, and where an edge of the 0.57 um
routing grid crosses them, a detailed-routing worker cut on that edge can leave
the pin without a path. Each macro is therefore moved west by whole sites until
no M3 or M5 track and no grid edge crosses its pins. The SRAMs stand at
x = 42.066 um (inner banks), 68.850 um (outer banks), 79.326 um (tag SRAM) and
77.166 um (page-table SRAM), so the bank channel is 10.06 um wide.

Top
---

The top is derived from the partition's outline and the spine's width. The
picture shows the routed top of run 019, with the partitions drawn as their
abstracts.

.. image:: images/bohorok_tex_routed.png
   :width: 360

The spine is the widest of three needs. Its 597 pins, half on M5 and half on
M7 at two M7 tracks (0.128 um) a pin, take 299 x 0.128 + 2 = 40.3 um. Its
cells, 2,092 um² after synthesis, with the scan swap, the 14% allowance and
its 1,404 um² memory, take 21.5 um at 54% over the full height. The memory
(16.72 um) needs 20 um either side, because beside it the spine carries the
memory's pins, the south partitions' pins and the buses to the north
partitions. With 10 um either side, a trial global route of the top spent 23
passes on overflow and routed nets beside the memory round the die. The
memory sets the spine at 56.75 um (rounded up to the site width).

The die is 2 x 86.78 + 56.75 + 2 x 1.08 = 232.47 um wide, and
2 x 171.45 + 8.1 + 2 x 1.08 = 353.16 um high, where the 8.1 um channel
between north and south partitions is within the 12 um limit.
``u_part_se`` and ``u_part_ne`` are placed as drawn (R0,
pins facing west), and ``u_part_sw`` and ``u_part_nw`` mirrored (MY), so all
four pin edges face the spine. The partition's pins are 24 nm high on M4, so
each partition is moved toward the channel by the least amount (under one
track pitch of 0.048 um) that puts its pins on the top's M4 tracks: the south
pair stands at y = 1.104 um and the north pair at y = 180.624 um, which leaves
an 8.07 um channel.

The request, result and L2 registers sit at the spine's foot, with the
second-level page-table SRAM (16.72 by 84 um) in the middle of the spine,
its origin at y = 23.76 um on the 2.16 um grid from the die's origin, so that
its pins lie on M4 tracks. Buses to
the north partitions run up the spine and over the south partitions on M6
and M7. The ``lk_*`` pins of a north partition lie up to about 350 um from
the foot.

Every top pin is on the south edge at the spine's foot, alternately on M5
(299 pins) and M7 (298 pins), 0.064 um apart, in the shader core's pin order
(Bohorok-TEX interfaces, section Port timing). The order is written out in
the pin order document, generated from the placed top by
``scripts/pin_order.tcl``, and is held from RTL freeze on.

Routing uses M1 to M5 in the partition. M6 and M7 run over the partitions,
and M8 and M9 carry the top's power.

Clock tree
==========

The partition's clock pin is at the middle of its pin edge, and its tree of
LVT ``BUFx12`` buffers reaches every flop and SRAM clock pin. The SRAMs'
clock gates are taken off the tree while it is built, because the tree
builder would give the SRAMs a macro tree of their own clocked well before
the flops. Each gate is then placed in the row nearest its SRAM's clock pin
and gets a leaf buffer of its own beside it, fed from the net that feeds the
nearest ungated register leaf. The clock pin of bank 1 faces the bank
channel, which has no rows, so its gate stands in the row at the channel's
mouth. The gates are sized up from the RTL's ``ICGx1`` to ``ICGx4``, because
the ``ICGx1`` took 70 to 150 ps at SS to drive an SRAM's 25 fF clock pin.

Behind a clock gate the tree builder leaves its leaf buffers at the branch
points of the gate's H-tree, not at their clusters: in run 022 the leaf of
bank 1's fill-queue entry 1 stood 56 um from its 15 flops, and gave 128.4 ps
of clock slew at TT against sign-off's 60 ps. A leaf buffer that drives only
flops and stands more than 10 um from their centroid is therefore moved to
it right after the tree is built, so that the long wire is on its input,
which carries one load. A dummy load that the tree builder put on the leaf's
net moves with it. Left behind, one kept the leaf of bank 1's fill-queue
entry 3 at its branch point, 15 to 23 um from its ten flops, with 60.9 ps of
clock slew at TT (run 037). In run 038 32 leaves move, 19 of them with a
dummy load, and the worst clock slew at TT is 44.9 ps.

The tree builder balances each clock gate's subtree on its own, which left
the sinks of run 017 spread over 76.5 ps. The tree is therefore balanced
after it is built, on placement parasitics at SS: it is walked from the root,
and the first node (buffer or clock gate) whose sinks are on average more than
8 ps before the mean of all sinks gets a ``BUFx2`` delay buffer at its input.
A clock gate or SRAM buffer whose sinks are late is fed once from the net
above its driver, never across a clock gate. Raising whole buffer subtrees was
tried and left out, because each raised buffer loaded the net above it and the
tree swung further with every round. A raise moves its sinks by a whole
buffer stage, so raises are made in the first five rounds only, and the last
three of eight rounds only add delay buffers. In run 046 a sixth and last
round that still raised left the depth filter's stage flops 41 ps before the
mean.

After the balance, a leaf buffer whose flops are on average more than 16 ps
after the mean of all sinks is made SLVT, which moves only its own flops. The
texel cache's compare-stage leaf stood 30 ps after the mean in run 045 and
put nine flops 1.0 ps past the latency budget below. On that routed
partition, SLVT took the late end of all sinks to 296.0 ps. Raising such
leaves instead put 203 nodes on the nets above them and spread the sinks over
166 ps at the tree stage (run 046). In run 046 59 leaves are made SLVT, and
the sinks lie at 261.2 to 306.9 ps at the tree stage, on placement
parasitics.

The top's tree starts at the south pin. The four partition clock pins and the
spine SRAM's clock gate are taken off the clock net before the tree is built.
The spine's registers get the tree builder's tree, and the SRAM's gate, sized
to ``ICGx4`` and placed in the row nearest the SRAM's clock pin, is hung on
its nearest ungated leaf. The partitions are fed by an H of nine placed ``BUFx12`` buffers,
found from the pin and SRAM positions: a trunk from the foot up the spine to
halfway between the two rows of partition pins, a north and a south branch of
equal length, and a buffer beside each pin, so every copy sees the same cells
and wires at every corner. The partition's timing view states only its
earliest and latest register, and balancing to it left the spine 26 to 52 ps
after the partitions' mean in run 019. The stage therefore reads the
partitions' mean register arrival from their routed netlist and SPEF in a
timer session of its own, and delay buffers at the root of the earlier tree
bring the spine's mean to the partitions' mean.

The partition's clock latency budget, which all four copies meet, is the
insertion from its clock pin to every flop and SRAM clock pin, measured on the
routed partition with extracted parasitics (late arrivals at SS with the 5%
derate):

.. list-table::
   :header-rows: 1

   * - segment
     - budget at SS
     - measured (run 046)
   * - partition clock pin to flop or SRAM clock pin
     - 240 to 300 ps, at most 60 ps apart
     - 245.8 to 295.4 ps (49.6 ps), mean 268.0 ps, SRAM clock pins 257.3 to
       293.7 ps (``make clock-budget``). Run 045, before the late leaves
       were made SLVT, gave 250.1 to 301.0 ps, and release 1.1 (run 043)
       242.1 to 300.3 ps
   * - clock port to partition clock pins
     - equal for all four copies, within 5 ps
     - 256.3 to 256.5 ps at the tree stage of run 046 (placement estimates)
   * - total, against the 595 ps limit
     - at most 570 ps
     - flat, extracted (run 046): the copies' registers at 443.5 to 507.9 ps
       (means 465.6 ps ``u_part_ne``, 465.9 ps ``u_part_nw``, 480.9 ps
       ``u_part_se``, 480.7 ps ``u_part_sw``, each 49.0 ps wide), the
       spine's at 465.7 to 522.5 ps; insertion 522.5 ps, skew 78.9 ps

At the tree stage the memory gates' enables keep +20.0 ps of setup at SS at
their clock pins, which are clocked one gate delay before the memories
(run 038). The latest tree-stage sink is the bank 1 SRAM, whose gate stands
at the bank channel's mouth.

The flops and clock buffers are LVT (named first), and clock wires are
estimated on M5 with its own RC. Skew and insertion across both levels are
measured on flat timing (section Figures).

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
about 350 um away, in about 410 ps on buffered M7, within one cycle.

The partition's port budgets were derived from the routed top of run 019 with
both levels linked flat and each copy's extracted parasitics (run 021). Each
partition pin is timed at the leaf pin just inside it. An input's need is its
latest arrival after the clock of the spine register that launches it, and an
output's is the time from the pin to the spine register that captures it, less
the setup uncertainty that the partition's own check takes. Both therefore
hold when the top clocks its facing registers at the partition's mean arrival,
whatever the two trees' offset in a given run. The budget is the larger of the
need plus 20 ps, rounded up to 10 ps, and the budget the partition was first
closed against. The budgets are the partition's constraints and the limits of
its sign-off configuration in ``func``, and stay fixed through closure, with
one exception: the south inputs rose from 380 to 420 ps after run 028, where
the north copies' ``fill_*`` pins needed 390.5 and 392.5 ps flat (the need
plus 20 ps, rounded up to 10 ps). In ``shift`` every partition port has 6 ns.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - flat need (run 021)
     - budget outside the partition
     - each copy's need (run 046)
   * - ``lk_*``, ``ptw_rsp_*``, ``ptw_req_credit``
     - input
     - 407.3 ps
     - 430 ps
     - sw 234.1, nw 386.4, se 222.2, ne 388.5 ps
   * - ``lk_credit``, ``ptw_req_*``
     - output
     - 239.0 ps
     - 340 ps
     - sw 149.6, nw 240.1, se 158.2, ne 266.4 ps
   * - ``res_credit``, ``cfg_*``
     - input
     - 319.5 ps
     - 340 ps
     - sw 260.9, nw 304.7, se 256.4, ne 301.0 ps
   * - ``res_*``, ``evt_*``
     - output
     - 463.1 ps
     - 590 ps
     - sw 448.8, nw 402.6, se 457.6, ne 367.3 ps
   * - ``rst_n``
     - input
     - 238.8 ps
     - 260 ps
     - sw 171.4, nw 247.3, se 171.9, ne 249.0 ps
   * - ``fill_*``, ``miss_credit``
     - input
     - 357.2 ps
     - 420 ps (380 ps up to run 028)
     - sw 280.1, nw 386.9, se 282.9, ne 388.3 ps
   * - ``miss_*``
     - output
     - 396.3 ps
     - 470 ps
     - sw 418.4, nw 385.6, se 372.6, ne 293.6 ps
   * - ``scan_*``
     - both
     - none (no function in ``func``)
     - 533.3 ps
     - not measured

``make port-budgets`` (``scripts/port_budgets.tcl``) measures each copy's
need in every pin group in the same way, on the routed design linked flat at
SS in ``func``. It reads the budgets from the partition's constraints and
fails on any need over its budget, naming the pin group, the copy and both
figures. In run 046 every need lies within its budget. The closest are the
north copies' ``rst_n`` (249.0 ps against 260 ps) and ``lk_*`` and
``ptw_rsp_*`` inputs (388.5 ps against 430 ps), whose spine registers stand
at the foot, about 180 um from those pins. In run 028 the north copies'
``fill_*`` inputs had needed 390.5 and 392.5 ps against the 380 ps budget of
that run; the partition is closed against 420 ps since run 031.

Every port is registered inside the partition behind a port buffer, so the
590 ps outside ``res_*`` still leaves 888.9 - 590 - 27 = 272 ps for the
register's clock-to-output and its buffer. Each budget's minimum is 0 ps,
with the BUFx4_ASAP7_75t_R driver and a 10 fF load.

Power
=====

The partition's grid has M1 and M2 rails and M5 straps (0.12 um pairs at a
5.4 um pitch, over the whole height) across the SRAMs' M4 supply pins, with
its supply pins on M5. The static IR drop limit of 3% per rail is shared out
as 1.0% for the partition and 2.0% for the top, because the drops of the two
levels add. The top's drop includes the partitions' current. Macro power is
1.5 mW per 256x64, 1.0 mW per 256x32, 0.4 mW per 32x46 and 2.5 mW per
256x128.

The top's grid has M9 straps (1.6 um) at a 10.8 um pitch over the whole die
and M8 rows across the die. Sign-off's static IR check takes each partition's
current at the middle and both ends of its M5 pins, and on the grid of run
019 (M8 straps at 21.6 um) about 90% of the south partitions' drop lay in the
M5 between those points and the nearest stack. The M8 rows therefore divide
each partition into 16 equal spans from edge to edge, one on its middle, each
row a VSS and a VDD strap of 0.48 um, 0.12 um apart. Every crossing of a row
with a partition's M5 pin gets a stack through M6 and M7 with a 0.078 um cut
pitch, which the deck's V6 spacing of 45 nm needs, and M6 landing shapes of
0.444 um, under the 0.64 um maximum. With about 36 mW a partition (release
1.0.1), a stack carried about 0.2 mA, and with 19.5 mW (run 038) about
0.1 mA.

At the workload (TT) a partition draws at most 24.0 mW and the unit, with its
four copies, at most 105.0 mW. Sign-off gives 19.49 mW and 86.98 mW in run 038,
against 34.62 mW and 150.48 mW before the SRAMs' clocks were gated (run
033). Each SRAM's view charges 1.345 pJ on every clock edge whatever
``ce_in`` does, so the SRAMs' clock pins took 18.16 mW of a partition and
take 3.73 mW with the gates. The rest of the SRAMs' power is their stated
power (7.40 mW a partition), their leakage (0.77 mW) and their other pins
(0.08 mW). These figures rest on the kit's SRAM views and are estimates.

Cells are LVT, RVT and SLVT. SLVT is used only where repair needs it, at most
32% of cells at each level. Hold buffers stay under 10% of cell area at each
level.

Timing closure
==============

Hold is repaired with buffers and the kit's delay cells (HB1xp67 to HB4xp67,
LVT and RVT), once after the tree with a 10 ps margin and in two rounds at
global route with 12 ps in the partition and 15 ps at the top. Slew is
repaired at global route with a 10% margin below the kit's 320 ps. The last
misses are repaired on the routed database by threshold-voltage swaps alone,
which move no pin and need no new wire: data cells towards SLVT for setup,
where a register is clocked early the clock buffer above it one step slower,
data cells towards RVT for hold, for slew the cell that drives the net one
step faster, and for clock slew the clock buffer above a flop whose clock pin
is over 55 ps at SS one step faster. Sign-off holds clock slew to 60 ps at
TT, which the ECO does not load, and on the routed partition of run 037 the
worst clock pin read 65.3 ps at SS against 60.9 ps at TT.

The flow times the design as sign-off does. Each port budget counts from the
register whose clock arrives nearest the mean of all registers, and that
register is picked on the parasitics that the timer holds when the
constraints are read. Sign-off reads the extracted parasitics first and the
constraints after them, one corner a session. The flow's stages read the
constraints again whenever the parasitics change, and, since they load SS and
FF together, pick the register as sign-off's SS session picks it. On run
031's routed databases this brings the ECO's figures to sign-off's exactly:

.. list-table::
   :header-rows: 1

   * - path, run 031's routed database
     - sign-off
     - flow before
     - flow now
   * - top, ``l2_fill_valid`` to the fill return's clock gate, setup at SS
     - +4.2 ps
     - +8.4 ps
     - +4.2 ps
   * - partition, ``res_data[22]`` output, setup at SS
     - +3.1 ps
     - +12.5 ps
     - +3.1 ps
   * - top, worst hold at FF
     - +6.3 ps
     - +6.3 ps
     - +6.3 ps
   * - partition, worst hold at SS and FF
     - +13.9 ps, +5.6 ps
     - +13.9 ps, +5.6 ps
     - +13.9 ps, +5.6 ps

Of the partition's 9.4 ps, 6.1 ps came from constraints read before any
parasitics and 3.2 ps from a register picked for both corners at once, whose
late arrival at SS lay later than that of sign-off's pick. Hold on port paths
at FF counts from the SS pick's arrival at FF, so the flow can read it a few
ps lower than sign-off's FF session does. The flow also times hold from the
``scan_en`` input, which it leaves free and sign-off holds constant (run 031's
top: +18.9 ps at SS from ``scan_en``, where sign-off's worst is +24.6 ps).

ECO margins
-----------

The ECO repairs to a margin on each figure, so that the signed-off design
does not depend on how close a given run ends. Repeated runs on one machine
give the same database (run 032), so the margins are set by the one spread
seen, between run 031 and a repeat of it at the same commit and thread count
on another machine of the same kind, whose top ended as follows:

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - run 031
     - repeat
     - spread
     - ECO margin
   * - worst setup at SS
     - +4.2 ps
     - -3.0 ps
     - 7.2 ps
     - 8 ps
   * - worst hold at FF
     - +6.3 ps
     - +8.2 ps
     - 1.9 ps
     - 3 ps
   * - worst slew at SS
     - 319.8 ps
     - 333.9 ps
     - 14.1 ps
     - 15 ps, a target of 305 ps

A margin is a target, not a bar. Where no swap reaches it the ECO stops and
the stage's log names what is left. In run 033 the ECO took the partition
from +6.6 to +9.6 ps with one data cell, and the top from +1.4 to +8.4 ps with
three data cells and one clock buffer slowed above 382 registers, whose hold
stayed at +4.7 ps. No pin was over the slew target at either level.

Partition views and flat timing
-------------------------------

The ECO and sign-off time the top on the partition's Liberty views, and flat
timing times both netlists together. The views are written without a port
driver, because ``write_timing_model`` would fold the driver into every arc,
and the slow view of release 1.0.1 therefore saw an ideal clock edge at the
copy's ``clk`` pin. Its clock-to-output arcs are indexed by load alone. In
place the top's partition buffer delivers the edge with 18 to 21 ps of slew
at SS, and the copy's first clock buffer is 5.1 ps slower than in the view.
Every other term of the path is equal within 0.7 ps, the derate is the same
on both sides, and common-path pessimism is zero on both, because the copies'
branch and the spine's leave the ``clk`` port separately. On the worst flat
path of run 033 (``u_part_sw`` ``res_valid`` to the enable of the result
collector's buffer-3 clock gate, setup at SS in ``func``):

.. list-table::
   :header-rows: 1

   * - term, run 033
     - flat
     - view
     - difference
   * - top's tree to the copy's branch buffer
     - 239.5 ps
     - 240.2 ps
     - -0.7 ps
   * - clock net into the copy
     - 3.0 ps
     - 2.4 ps
     - +0.5 ps
   * - first clock buffer in the copy
     - 27.5 ps
     - 22.4 ps
     - +5.1 ps
   * - rest of the copy's tree, clock to output and data path
     - 416.6 ps
     - 416.6 ps
     - 0.0 ps
   * - output buffer and the net to the spine
     - 73.5 ps
     - 73.1 ps
     - +0.4 ps
   * - spine path to the gate's enable
     - 389.5 ps
     - 388.9 ps
     - +0.6 ps
   * - slack
     - +4.6 ps
     - +10.6 ps
     - -5.9 ps

Flat setup lay below the view on every output of the four copies, by 5.0 to
6.4 ps on the functional outputs with less than 350 ps of slack, and the
difference grows by about 0.3 ps for each ps of slew at ``clk``. The ECO's
8 ps margin covers the spread between repeated runs, which moves flat timing
as much as the view, so flat timing needs the same margin. The slow view is
therefore written with 20 ps of transition at ``clk``, which adds 5.95 ps to
every clock-to-output arc (6.2 ps with the derate), and the ECO then repairs
the outputs to its margin on figures that flat timing matches. The fast view
keeps the ideal edge, whose earlier arcs are the pessimistic side for hold.
On paths into a copy the view reads setup 22 to 35 ps above flat timing,
because its setup and hold arcs are single values without a slew index or a
derate. The worst of those paths kept +108.3 ps flat in run 033, so no
margin is added for them. In run 038 flat setup at SS is +8.3 ps, on a path
inside ``u_part_sw``, with the top's sign-off on the views at +8.7 ps, and
the worst path out of a copy keeps +68.9 ps (``u_part_sw`` ``res_valid``).

ECO 1
=====

Release 1.2 is release 1.1 (commit 598ab49) with ECO 1, which takes denormal
depths as zero in the compare (section Function) and sets ``ID`` to
0x4254_5802, where release 1.1 reads 0x4254_5801. No port, register address,
latency or throughput changes. Release 1.1's RTL, scripts, constraints and
make rules stay as released, so ``make`` still rebuilds its databases, and
the ECO is made on those databases.

Patched sources
---------------

The RTL and test changes are one patch, ``eco/eco1.patch``. It changes
``fp32_compare``, the ``ID`` value in ``bohorok_pkg``, the reference model's
compare (and lets a run set single texels), the depth filter bench's model
and its directed cases, the top-level bench's ``ID`` values and its new run
``test=denormals``, and the spine bench's ``ID`` check. ``make eco1-sources``
applies it without fuzz to a copy of ``rtl/``, ``tb/`` and ``tests/units/``
under ``build/eco1/src``, and removes the copy when a hunk does not apply.
``make eco1-synth`` synthesizes the copy with the release's settings:

.. list-table::
   :header-rows: 1

   * - synthesized cells
     - release 1.1
     - release 1.2
   * - ``sampler_partition``
     - 25,335
     - 25,337
   * - ``fp32_compare`` in it
     - 273
     - 275
   * - ``bohorok_tex``
     - 15,593
     - 15,611, with only ``register_file`` changed

This netlist is the ECO's reference for sign-off's ``equiv`` check. The layout
patch below differs from it in structure, which equivalence allows.

Layout patch
------------

The layout patch is the smallest logic difference, not a copy of the changed
registers' fan-in cones. In ``fp32_compare`` a denormal taken as zero gives
exactly the results of narrowing the both-zero term from bits 30:0 of each
operand to the exponent bits 30:23, because a denormal against a normal
already orders by sign and magnitude, as a zero would. At the top, ``ID`` is
the only register whose read value has a constant in bits 1:0, so the read
data's bits 1:0 need to change only in the cycle that loads ``ID``, an access
that is not a write, at address 0. No register is added, removed or renamed,
so the scan chains and clock trees are those of release 1.1.

In release 1.1's routed partition the both-zero term is a NOR3
(``u_depth_filter/u_compare/_468_``) of the exponent detect ``_164_``, an OR3
that is low when both exponent fields are 0, and the two mantissa detects
``_152_`` (texel) and ``_159_`` (reference). An OR3 (``_508_``) gives its
complement to the equal side. In the top's netlist ``_0918_`` is high unless
an access that is not a write reads an address below 8, and ``_0924_`` is
high when address bits 2:0 are not 0, so their NOR is the ``ID`` load.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - level
     - edit
     - nets
   * - partition
     - ``_468_`` and ``_508_`` are removed. An ``INVx1`` of ``_164_``
       (``eco1_both_zero``) takes ``_468_``'s place and drives ``_165_``,
       and ``_508_``'s one load (``_538_`` pin A1) moves to ``_164_``. The
       mantissa detects keep their other loads, the NaN detects among them.
       The 14 free sites are filled with filler. 1 cell added, 2 removed,
       none moved.
     - ``_152_``, ``_159_``, ``_164_`` and ``_165_`` rerouted, ``_205_``
       removed
   * - top
     - A NOR2 (``eco1_id_decode``) of ``_0918_`` and ``_0924_`` gives the
       ``ID`` load. An OA21 (``eco1_rdata_bit0``) ANDs bit 0's next value
       with the OR of the two, which clears it on an ``ID`` load, and an OR2
       (``eco1_rdata_bit1``) ORs bit 1's next value with the ``ID`` load.
       Each cell is placed in the filler nearest its pins. 3 cells added,
       none removed or moved.
     - ``_0477_``, ``_0478_``, ``_0918_`` and ``_0924_`` rerouted, three
       new nets

The new top cells drive the D pins of ``ack_rdata_q[1:0]``, which are clocked
by ``clk`` under the register port's ``set_max_delay`` of one period, so they
are timed on ``clk``. The edits are ``flow/scripts/eco1_partition.tcl`` and
``flow/scripts/eco1_top.tcl``, with their common procedures in
``flow/scripts/eco1_edits.tcl``. Every edit first checks the cell type and
pin nets that it expects and stops otherwise, so the patch cannot land on
another netlist. Each level writes its lists of added cells, removed cells
and nets to route beside its patched database. Both patched databases pass
sign-off's ``equiv`` check against the patched copy's synthesis and its
``rtl`` check against the patched RTL.

Route
-----

The routed partition of release 1.1 shows 347 faults to the router's own
check that its GDS does not show, and an incremental detailed route of 16
nets on it stopped with DRT-1231 (Bohorok-TEX design review, section Findings
on ECO 1). The ECO therefore routes only its own nets
(``flow/scripts/eco_route.tcl``). The patched database is written to a DEF,
and a scratch session is read from it in which every other net's wiring is
fixed special wiring, which the routers route around and never change. The
ECO's nets are routed there, checked to reach every pin, and their wiring is
spliced back into the patched database.
Outside the routed nets the result's DEF must equal the patched DEF byte for
byte. The router's check is then run on the area of the new wiring, with a
2 um margin, before and after the splice, because in the scratch session
neither the router nor its check applies the corner spacing rules against
special wiring. A held net named in a new fault gets its own wiring back as an
ordinary net and is routed again with the ECO's nets in the next round, for
at most four rounds. The method was tried first on release 1.1's routed
partition with a trial edit of 14 nets (run 039). It routed 15, because one
held neighbour was named in a short and routed again in the second round, and
the other 31,705 nets kept their wiring.

Timing repair and views
-----------------------

The release's own ECO stage (``flow/scripts/eco.tcl``) then repairs timing on
the routed ECO database by threshold-voltage swaps to the margins of section
ECO margins, and the final stage follows. The ECO'd partition gets its GDS,
LEF, Liberty views of each corner, netlist and SPEF, and the top's ECO is
timed on those views, with the ECO'd partition's GDS merged into the top's.
The four copies share the one ECO'd partition.

``make eco1`` builds both levels under ``build/eco1``, laid out as ``build``
is, and ``make eco1-views`` writes the hand-off views to ``build/eco1/views``
with the same names as ``make views``. ``make signoff`` runs the ECO after
the base.

Sign-off of the ECO
-------------------

Each level's ECO has its own sign-off configuration,
``sampler_partition_eco1`` and ``bohorok_tex_eco1``, with the same limits as
its level. Their design files (``eco/sampler_partition.json`` and
``eco/design.json``) name the patched copy's sources and benches, and list
``test=denormals`` beside the released runs. The [frozen] table starts from
release 1.1's final database of the level and keeps the ports, pins, pin
order, outline, clock tree and placement. The partition's two removed cells
are listed under ``except`` with their reason. At the top it also keeps the
layers M8 and M9, which carry only the top's grid. Goals bound the ECO:

.. list-table::
   :header-rows: 1

   * - goal
     - ``sampler_partition_eco1``
     - ``bohorok_tex_eco1``
   * - ``cells_added``, at most
     - 1
     - 3
   * - ``cells_removed``, at most
     - 2
     - 0
   * - ``cells_moved``, at most
     - 0
     - 0
   * - ``nets_rerouted``, at most
     - 5
     - 7

The cell bounds follow from the netlist patch, and sign-off does not count
fillers. The net bounds are the nets whose wiring the patch changes, the nets
that it routes and the nets that it removes: four routed and the removed
``_205_`` in the partition, and four existing and three new nets at the top.
The top's bound was first set at 4, from the existing nets alone, and the
ECO's first sign-off (run 040) showed that the figure counts new nets too. The
trial route (run 039) released one held neighbour for 14 listed nets, so the
router can reroute a net outside the patch. Such a net fails the goal and is
then seen and explained, rather than allowed for in the bound.

Checks against release 1.1
--------------------------

The partition's grid shares M1, M2 and M5 with its signals, so a [frozen]
layer cannot hold it. ``clock_tree`` compares only the tree's cells, places
and sinks, so a clock wire that the router moves would not be seen. Two
scripts of the project's own compare the supply wiring and the clock
arrivals with release 1.1 at both levels:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - check
   * - ``make eco1-supply-wiring``
     - ``scripts/check_supply_wiring.tcl`` compares the supply nets' special
       wiring, via definitions, port pins and instance supply pins of release
       1.1 and the ECO. An instance supply pin may be missing only on a cell
       that the ECO lists as removed, fillers included, and new only on a
       cell that it lists as added or on the ECO's filler.
   * - ``make eco1-clock-arrivals``
     - ``scripts/check_clock_arrivals.tcl`` times each netlist with its SPEF
       at SS in ``func`` and compares the late arrival of ``clk``'s rising
       edge at every register and macro clock pin (5,674 sinks in the
       partition, 3,397 at the top). It fails when a sink moves by more than
       2 ps, or is missing without being listed as removed.

``make eco1-checks-fail-once`` runs both on release 1.1's partition against
itself, where they pass, and against two cases made from it, where they must
fail: one M5 strap cut (``tests/cases/cut_strap.tcl``), and one clock buffer
a size down (``tests/cases/resize_clock_buffer.tcl``), which moves 1,430
sinks, the largest by 2.82 ps. The clock check has two weaknesses. Only 6 of
the partition's 82 ``BUFx12`` tree buffers move a sink by more than 2 ps when
resized one size down, so a smaller change to the tree can pass. Only late
rising arrivals at SS are compared.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - target
     - measured
   * - ``lookups_per_cycle``
     - ``test=workload``, the sustained workload below, at the bench's own
       draw of footprints (seed 0), which sign-off judges
     - at least 0.99
     - 0.9914 on the RTL of 9f4ab94 (run 046)
   * - ``lookups_per_cycle`` over draws
     - the same workload at seeds 0 to 31 (``make workload-draws``)
     - none set; 0.99 is not met at every draw
     - 0.9891 to 0.9925, median 0.9907, 8 of 32 draws below 0.99, on the
       RTL of 9f4ab94 (run 047)
   * - ``hit_latency_cycles``
     - ``test=latency``, single lookups into an idle unit, hits in both
       caches on resident pages
     - at most 22
     - 19 on the RTL of 9f4ab94 (run 046)

Utilization, skew, insertion delay, SLVT share, hold-buffer area, the
outline and the pin order are measured by the project's own scripts.

Sustained workload
------------------

``CONTROL`` is 15, so ``map_log2`` is 15 and pages are 128 by 128 texels.
Pages and texels are given as (x, y). Every page is resident except the
level-3 page (20, 11). Two regions of 64 by 16 texels each start on a line,
at x a multiple of 8 and y a multiple of 4:

* the first on level 2 at texels x 4768 to 4831, y 5296 to 5311, which is
  page (37, 41) from its texel (32, 48). Its lines lie in the texel-cache
  sets of line columns x[6:3] = 4 to 11.
* the second on level 3 at texels x 2576 to 2639, y 1472 to 1487, which is
  page (20, 11) from its texel (16, 64). It falls back to level 4 and reads
  texels x 1288 to 1319, y 736 to 743 there, in line columns 1 to 4.

The two regions therefore share the sets of line column 4, in both halves
y[2]. Each of those sets is asked to hold three lines in its two ways.

The regions are warmed first: one lookup every 4 texels along x and every 2
along y, the two regions in turn, each offered four times in a row so that
every partition takes it. The unit then drains.

The measured window offers 4,000 lookups in the first region, 4,000 in the
second, and 1,500 in each of three copies of the first region moved 8, 16 and
24 texels along x, which is 12,500 lookups. Each is a 2 by 2 footprint whose
tap 0 is drawn at x 0 to 62 and y 0 to 14 of its region, with a drawn
fraction. Lookups are offered one a cycle, ``shd_res_ready`` is always high,
and the beats of each fill are offered 30 to 46 cycles after its request. The
figure is the lookups accepted over the cycles from the first offer to the
last acceptance.

Line misses fall on the copies' new line columns, and on the lines of column 4,
which are fetched again at the start of the first two streams. The bench's
``+seed=N`` changes the draw of footprints, fractions and fill delays; the
sign-off run gives no seed, which is seed 0.

The target of 0.99 is met at seed 0 and at 24 of the 32 draws of seeds 0 to
31, not at every draw. The refetches in line column 4 cost the difference: in
a copy of the bench with the second region moved 16 texels lower in x (texels
x 2560 to 2623 of level 3, line columns 0 to 3 at level 4), where it shares
no set with the first region or its copies, the same 32 draws give 0.9928 to
0.9959 (run 047). A stream whose lookups need the line just missed, such as a
raster walk, runs slower than either, since each new line holds the lookups
behind it for about its fill latency.

RTL freeze
==========

The RTL is frozen as it stands in ``rtl/`` since commit e90397e. From freeze
on, the top's pin order, written out in the pin order document, is held, and
a later RTL change needs a reason from a report, a review or a failing test.
The outlines at 54% partition utilization (cells and macros over the core)
are recorded with it:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
   * - ``sampler_partition``
     - 86.78 x 171.45
     - 84.62 x 169.29
   * - ``bohorok_tex``
     - 232.47 x 353.16, with a 56.75 um spine
     - 230.31 x 351.00

Protocol models
===============

The message protocol between partition, spine and fabric, and the regroup
buffer and texel cache pipeline, are checked in two Murphi models. Their
sizes, what they leave out, the
decisions taken while writing them and their runs are recorded in the
document Protocol models. ``make model`` runs both outside CI.

The message model found no design error. The pipeline model found two, at a
regroup depth of three, and the RTL answers each with its own rule:

* A tap reused the tag compare of the tap ahead while a fill of that set made
  its tag read-modify-write, compared against the row from before the fill,
  merged into the miss register that was being freed and waited for ever. In
  the RTL every tag write updates the held row, a row written in the cycle of
  a compare is forwarded to it, and a tap that merges in the cycle of its
  register's tag write is stored eligible (section Texel cache operation).
* A miss took as its victim the way that a tap held in bank read had just
  hit, and the tap read a torn word. In the RTL no tap is held after its
  compare, no tag is written until a fill completes, and a hit on a way owned
  by a busy miss register counts as a miss (section Hazards).

The models' fill path differs from the RTL's: the pipeline model has a beat
buffer whose overflow stalls the taps, and clears the victim's valid bit when
the miss is taken. The RTL has a four-word queue for each bank, refuses a tap
at issue instead of stalling it, and writes the tag only at completion. Both
counterexamples are directed cases of the texel cache's unit test (section
Verification).

Verification
============

The self-checking top-level testbench is written from this specification and
checks every result against its reference model. In every run it also checks
that no port is active while the core is in reset or its sweep, that valid and
data hold until each transfer, that no L2 request id is reused before its
fill ends, that the fabric never holds more than four fill credits and gets
all four after each reset in consecutive cycles, that every lookup returns
and that all four partitions send L2 requests. Every run but the latency run
ends by reading the event counters and comparing them with the counts or
ranges that the reference model gives. The run is chosen by its plusarg.

From release 1.2 on, every run also checks the memories' clocks. Each memory
model fails on a clock edge without ``ce_in`` once the core has been out of
reset for six ``clk`` periods and ``scan_en`` is low, and the run fails at its
end unless all 25 macros have been clocked. Six periods is the page-table
memory's reset path (the two synchronizer flops, the synchronizer's output
register, the spine's reset register for the partition, the partition's port
register and the translator's copy). The window is the same for every macro,
although the release of the core reset reaches the gates of the spine's
memory and of the texel cache's memories after three and five periods, so a
fault that holds one of those gates open only in the periods between is not
caught. The bench never
raises ``scan_en``, so the shift exception is covered only by the unit bench
``sram_clock``.

Every run holds each lookup's wait, from the transfer of the lookup to the
transfer of its result, to a bound of its own and fails on the first lookup
over it. Each bound is a few times the longest wait that the run's traffic
needs: 1,000 cycles for ``workload``, ``latency``, ``paced_results`` and the
lone misses, 4,000 for the sector misses, and up to 15,000 for ``misses`` and
``caches``, whose fills are held back.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - traffic and what it covers
   * - ``test=workload``
     - Two regions warmed in every partition, then one lookup offered every
       cycle: a level-2 stream, a level-3 stream whose pages fall back to
       level 4, and the level-2 stream drifting onto new lines, so that line
       misses fall inside the measured window. Prints
       ``FIGURE lookups_per_cycle``. Then 2,000 lookups of the fallback
       stream alone, which must keep at least 0.95 lookups a cycle, because
       the recent translations let a repeated fallback skip its SRAM reads.
   * - ``test=latency``
     - Eight lookups warmed in every partition, then 24 single lookups into
       the idle unit, each checked to hit both caches. Prints
       ``FIGURE hit_latency_cycles`` and fails above 22.
   * - ``test=misses``
     - Random lookups on a few pages with 30 to 60% of them on lines of one
       set, duplicate pixel tags, fills after 2 to 450 cycles and
       ``shd_res_ready`` at 85%: merges, two and more misses to one set,
       every miss register busy.
   * - ``test=pagetable``
     - 55% of pages resident, random levels and pages across the map, misses
       at all eight entry positions of a sector, u and v at 0 and 1.0 on every
       edge, level 15 absent directly and by fallback, three fallbacks, then
       S = 10 after a flush with levels above S and fallback past S.
   * - ``test=backpressure``
     - Eight phases in which ``shd_res_ready`` and ``l2_req_ready`` are
       random, toggle every cycle or stall, with gaps in the lookups and
       throttled fills. Every result and request is counted once.
   * - ``test=registers``
     - Reset values, requests held 1, 2, 5 and 9 cycles after ``reg_ack``
       with the acknowledge and read data checked steady, every register
       written and read back with read-only,
       unmapped and aliased addresses, counters cleared by any write,
       directed counter cases, a flush during a stream with a second
       ``FLUSH`` write, a ``TEX_BASE`` write while it is pending and a new
       page table at the drain, and ``CONTROL`` writes with lookups in flight.
   * - ``test=resets``
     - Both resets at their minimum lengths from power-up. The core reset
       alone in mid-traffic, twice, with the fabric released 3 cycles before
       and 200 cycles after ``rst_n`` rises, a register read meeting the reset
       or raised in the first ``reg_clk`` cycle after it, and a lookup offered
       in the first ``clk`` cycle. The register-port reset alone in
       mid-traffic with a read in its first cycle. Both resets together in
       mid-traffic. Each reset alone and both together at 24 points of a
       register write, half the register-port cases abandoning the request.
   * - ``test=credits``
     - One lookup offered every cycle with ``shd_res_ready`` and
       ``l2_req_ready`` toggling every cycle and fills after 8 to 48 cycles,
       so that the spine-partition credits return while transfers are made.
   * - ``test=slots``
     - Fills held back until every slot and lookup buffer entry of every
       partition is busy (checked), then a core reset with the fabric
       released 5 cycles early. A second round resets in mid-traffic with the
       fabric released 60 cycles late. Traffic after each reset is checked.
   * - ``test=paced_results``
     - 64 lookups warm the eight lines of one page's first line row, then
       6,000 lookups that hit those lines are offered every cycle with
       ``shd_res_ready`` high one cycle in two, and 3,000 more with it high
       in 25% of cycles at random. No L2 request may be made. Every lookup
       must return within 1,000 cycles.
   * - ``test=lone_misses,sector_misses``
     - First 30,000 lookups offered every cycle that hit four warm lines of
       one page, except lookup 500 of every 1,000, which is on a page never
       looked up before. Each must return within 1,000 cycles. Then, after a
       flush, 30,000 cycles of lookups each on a page-table sector that no
       partition has fetched, with ``l2_req_ready`` high one cycle in 20 and
       sectors and lines returned 5 to 20 cycles after their requests. Each
       must return within 4,000 cycles, and the sector requests by partition
       are printed.
   * - ``test=caches``
     - Every set filled in both ways, hit and refilled, twice with a flush
       between, where each phase must make exactly the line requests that the
       victim and LRU rules give. The lowest free miss register takes a new
       miss. ``EVT_TEXEL_HITS`` rises by exactly four a hit lookup. The
       results stall until the partitions run out of result credits, one bank
       is read by every tap, and pages that differ only in the second-level
       page-table tag or in one page-number bit are looked up in turn. After
       a flush, three resident level-0 pages in different first-level table
       rows, whose tag bits of x and y are all set, are looked up in the
       order first, second, third, first, second. ``EVT_PT_MISSES`` must rise
       by exactly four for each of the first three lookups and not at all for
       the last two, which hit in the first-level table.
   * - ``test=denormals``
     - Release 1.2 only. The run is part of the patched bench, and only the
       ECO's design files list it. It reads ``ID``, then stores 12 depths as
       texels of one resident page: four denormals (0x0000_0001,
       0x8000_0001, 0x007F_FFFF, 0x807F_FFFF), +0, -0, the smallest normals
       0x0080_0000 and 0x8080_0000, both infinities and two NaNs
       (0x7FC0_0000, 0xFFC0_0001). Each of the 80 ordered pairs of reference
       and texel with a denormal on one side or both is looked up under every
       compare function, 640 cases, each a single-tap lookup (fx = fy = 0)
       sent to all four partitions. The expected visibility, 0xFFFF or 0, is
       written out by value class and must agree with the reference model.

Each unit has a self-checking testbench of its own in tests/units:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - testbench
     - covers
   * - ``tap_expander_tb``
     - fixed point, offsets and weights against double-precision arithmetic
       at every map size, with edges and special values, and one tap a cycle
   * - ``page_translator_tb``
     - walks against a reference walk over all levels and sizes with a
       walker of random delay, the sweep, the latency of a recent hit, no
       fallback past level 15 or S, a page-coherent fallback stream at one tap
       a cycle, a flush after a table change, and a reset in mid-traffic
   * - ``regroup_buffer_tb``
     - bypass, capacity, page order, a stream, a fill that completes as its
       tap comes back and taps sent back eligible, at depths 8, 16 and 24.
       Every stored tap must issue within 18 x depth issue cycles of
       becoming eligible
   * - ``texel_cache_tb``
     - miss and hit, border taps, merge, two misses to one set with beats out
       of order, a third line while both ways are owned, every miss register
       busy, the sweep, full bank queues, compare reuse against a fill, a
       victim under a hit, completion only with every word in the banks, and
       random traffic. Every victim, hit and tap sent back eligible is checked
       against a tag model, so a fresh or owned way is never a victim.
       Scenario ``fresh`` fills both ways of a set for waiting taps and then
       misses a third line into the set, which must be sent back eligible
       and must not cause a line to be fetched twice
   * - ``texel_path_tb``
     - regroup buffer and texel cache together at depths 8, 16 and 24: a
       page-coherent stream at one tap a cycle, slow fills that fill the
       regroup buffer with waiting taps, and 30,000 cycles of a stream with
       every third tap on a second page, every line changed every few taps,
       and a lone tap on a third page. Every stored tap must issue within
       18 x depth issue cycles of becoming eligible
   * - ``depth_filter_tb``
     - the compare against double precision, slots, the latency from a slot's
       last texel to its result, and a reset with every slot busy. Release
       1.1's model compares denormals by value. Release 1.2's takes them as
       zero of their sign and adds 640 directed cases, every compare function
       against the 80 pairs of ``test=denormals``, each a lookup with its
       whole weight on tap 0 and the opposite border value, so that a tap
       taken as a border tap shows too.
   * - ``sampler_partition_tb``
     - one partition against a spine model: a lookup that misses both caches,
       the same lookup hitting, a stream of hits at one lookup in four cycles,
       and a flush
   * - ``spine_tb``
     - the spine with four partition models: reset and sweep, the register
       map, the second-level page-table cache, traffic with toggling ready
       signals, the intake rate, a flush, a core reset with a register request
       held across it, and a register-port reset alone. Release 1.2's checks
       ``ID`` against the literal 0x4254_5802.
   * - ``register_crossing_tb``
     - the register port and register file with either crossing bit delayed
       by up to the constrained path delay, at many phases of ``reg_clk``
       against ``clk``: a register-port reset alone after a counter write, a
       held ``FLUSH`` write and a write whose acknowledge has not yet
       crossed, each of which must be performed once, with the configuration
       and counters kept
   * - ``sram_clock_tb``
     - one SRAM wrapper: the macro's clock edges counted against the cycles
       with ``ce``, with the reset held or with ``scan_en`` high, the read
       data after each read, and its hold over idle cycles

The unit benches are run by ``make unit-tests``, and on the patched copy of
release 1.2 by ``make eco1-unit-tests``. The directed denormal tests must fail
on release 1.1. ``make eco1-bench-fails-on-1.1``
(``scripts/eco1_tests_on_release.sh``) runs the patched benches on release
1.1's RTL and passes only when it sees all 18 expected failures. Among them,
112 of the 640 depth filter cases fail at each of five seeds, the spine bench
fails its ``ID`` read, and ``test=denormals`` fails its ``ID`` read and 448
lookup results. The other runs of the top-level bench draw no denormal depth,
so they expect the same results in both releases.
