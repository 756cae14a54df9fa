=========================
Bohorok-TEX design review
=========================

The architecture plan was reviewed against the statement of work before
design work started, by working concrete cases through it and recomputing
its budgets. Every finding below was shown with a failing case, and the plan
was fixed before the RTL was written. The plan's section on ECO 1 was later
reviewed in the same way, and its findings have a table of their own, as
have those on the order rules of the repaired RTL.
Testbench runs are named by their plusargs, Murphi models by their section of
the document Protocol models, and flow runs by their number in the run table.
Every testbench run named in the first two tables passes in the sign-off of
run 031, on the RTL and in gate-level simulation of both levels' synthesized
and final netlists, and both models end with ``No error found.`` "Not
covered yet" marks a check that has not been run.

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With registered valid/ready between spine and partition, the partition
       sees the spine's ready one cycle late. A result granted in cycle t is
       shown again in t+1 and leaves twice, and a result loaded after the
       collector moved on is lost. A lost line miss leaves its taps waiting
       for ever.
     - serious
     - Every spine-partition stream (``lk_*``, ``res_*``, ``ptw_req_*``,
       ``miss_*``) runs on credits with a receiving buffer.
     - ``test=backpressure`` (all four partitions send line misses and
       return results while ``shd_res_ready`` and ``l2_req_ready`` toggle
       every cycle in two of its phases, every result and request counted
       once), ``test=credits`` (the same toggling with a lookup offered every
       cycle), the message model (4,903,554 states)
   * - R2
     - Every fallback step read the single-port page-table SRAM, so a stream
       whose level-2 page is absent and level-3 page resident needs two reads
       a tap and runs at 0.5 lookups a cycle.
     - serious
     - Two recent translations in registers, not-resident results included,
       skip the read and the fallback for a repeated page.
     - ``test=workload``, whose level-3 stream falls back to level 4 inside
       the ``lookups_per_cycle`` window (0.992 on the RTL of e90397e and in
       runs 018 and 019)
   * - R3
     - VPN 0x00013's entry is sector 2 of its 128-byte line, and a line
       address cannot say which sector to return.
     - minor
     - A page-table request carries its 32-byte sector address, and the
       sector returns in one beat.
     - ``test=pagetable`` (misses at all eight entry positions of a sector,
       and random pages across the map, whose sectors come back by their
       sector address)
   * - R4
     - The flush waited for an idle unit while lookups were still accepted,
       so at one lookup a cycle it never ran and held the register port.
     - serious
     - A pending flush drops ``shd_req_ready`` at once, drains, sweeps and
       reopens. The ``FLUSH`` write is acknowledged without waiting.
     - ``test=registers`` (a flush during a stream completes, with a second
       ``FLUSH`` write, a ``TEX_BASE`` write while it is pending and a new
       page table from the drain on, so a stale translation gives a wrong
       result)
   * - R5
     - Sixteen fill beats ahead of a hit stall it to about 33 cycles, so a
       figure taken from mixed traffic breaks the 22-cycle bound.
     - minor
     - ``hit_latency_cycles`` is measured in a run of its own into an idle
       unit.
     - ``test=latency`` (single lookups into the idle unit, each checked to
       hit both caches, 19 cycles in runs 018 and 019)
   * - R6
     - The kit's SRAM models write the OR of old and new word, so a sweep over
       unknown memory leaves unknown valid bits in the four-state run.
     - minor
     - The wrappers name behavioural models whose write replaces the word.
     - every testbench run, whose macros are those models, and the
       four-state reset simulation (``make fourstate-sim``) of the
       synthesized netlists of runs 017 and 019, with no control output
       unknown in the 600 ``clk`` cycles after reset. A partition netlist
       with ``lk_credit`` left unreset fails it.
   * - R7
     - The depth filter's slots sit behind a gate enabled only by traffic. A
       core reset in mid-traffic clears the valids, the enable falls, and the
       slots stay busy, so eight busy slots block ``lk_*`` for ever.
     - serious
     - ``clock_gate`` ORs its domain's synchronized reset into the enable.
     - ``test=slots`` (a core reset with every slot and lookup buffer entry
       busy and fills pending, then traffic), ``test=resets`` (core resets in
       mid-traffic), and the four-state reset simulation of the synthesized
       netlists of runs 017 and 019
   * - R8
     - At S = 15 a fallback from level 15 went to level 16, held as 0, and at
       u = 1.0 a tap sat at page 256, held as 0. Both read a resident page of
       the wrong level or edge.
     - serious
     - Such taps take the border value without a page lookup, so levels and
       page numbers never wrap.
     - ``test=pagetable`` (S = 15 and level 15 with the page absent, directly
       and by fallback from level 14, u and v at 0 and 1.0 on every edge at
       four levels, and S = 10 with levels above S and fallback past S)
   * - R9
     - The 32x46 tag SRAM has no bit mask. Two misses to one set both read
       {P, Q}, the first fill writes {A, Q} and the second {P, B}, so P's valid
       tag points at A's texels.
     - serious
     - Each tag write is a read-modify-write from a read in the cycle before,
       and fills to one set are serialized.
     - the pipeline model, ``test=misses`` (30 to 60% of lookups on lines of
       one set, fills of 2 to 450 cycles; the bench does not check that the
       case occurs), the texel cache's unit test (two misses to one set with
       beats out of order, passing with every unit test on the RTL of
       f2442d9)
   * - R10
     - A boundary register on ``scan_en`` hides the case analysis from the
       scan enable pins and the gates' test enables, and may itself be
       stitched into a chain.
     - minor
     - ``clk`` and the scan ports are not registered at the partition
       boundary.
     - floorplan check script on the placed partition (chains), and the
       scan shift simulation of run 020 on the final netlists of runs 017
       and 019, in which every chain of both levels shifts (four partition
       chains of 1,417 flops, eight top chains of 3,258 and one of 90)
   * - R11
     - A 276 um trunk at SS needs about 215 ps at best (280 ps with the
       default clock wire RC), and a partition tree from its mid-edge pin to a
       far SRAM about 360 ps in RVT, so the total reached the 595 ps limit.
     - serious
     - LVT named first for flops and clock buffers, clock wires on M5 to M7
       with their own RC, and a split of 230 ps to the partition pins and
       330 ps inside.
     - runs 008 and 017 (the routed partition's tree reaches its flops and
       SRAMs 228.3 to 304.9 ps after its pin at SS), runs 013 and 019 (the
       routed top reaches the partition pins at 197.1 to 222.7 ps, measured
       in run 020), and flat timing. In run 019 the insertion of 530.4 ps
       met the 595 ps limit and the skew of 115.5 ps missed the 100 ps
       limit. In run 031 the insertion is 508.0 ps and the skew 57.8 ps,
       both within their limits.
   * - R12
     - About 600 top pins at two-track spacing on M5 need 58 um, more than
       the 56 um spine foot.
     - minor
     - The foot's pins use M5 and M7.
     - runs 004 and 019 (597 pins, 299 on M5 and 298 on M7, on spines of
       40.28 and 56.75 um), the target check script (pin edges and order),
       and run 020, in which the LEF of run 019 matches the pin order
       document pin for pin. The floorplan check script runs on the
       partition only.
   * - R13
     - Banks centred at mid-height put the page-table SRAM 4 um past the
       partition's north edge.
     - minor
     - The macro column is stacked from the south (tag SRAM, banks,
       page-table SRAM) and takes 137 um of the 160 um height.
     - runs 001 to 004 (column from 5.4 to 168.4 um in a 170.64 um
       partition), run 017 (column from 4.32 to 169.44 um in the 171.45 um
       partition), floorplan check script
   * - R14
     - The derate on the clock paths (about 58 ps at 575 ps of insertion) was
       left out, and the ``lk_*`` pins lie up to 345 um from the foot, not
       250 um.
     - minor
     - The flop-to-flop budget is 888.9 - 27 - 0.10 x insertion ps, and the
       distances are corrected. The paths still close at about 410 ps.
     - run 004 (top placed with 3.1 ps of setup slack on the partition's
       abstract), and flat timing of run 019, repeated in run 020. Every
       path between the spine and each copy has at least +101.3 ps of setup
       at SS, and the worst path into ``u_part_nw`` has +240.3 ps.
   * - R15
     - The outer bank column's staging registers add a cycle that every bank
       must match, and the latency count left it out.
     - minor
     - The latency table has the staging station for all four banks, 18
       cycles with four spare.
     - ``test=latency`` (19 cycles on the RTL of e90397e and in runs 018
       and 019)
   * - R16
     - The plan said that a gated SRAM sees a clock edge only when it reads
       or writes. ``clock_gate`` ORs the synchronized reset into its enable
       and ``scan_en`` opens it in shift, so a check written from that
       sentence fails in every cycle of a core reset and of shift.
     - minor
     - The specification (section Clocks) states both exceptions, and that
       a macro keeps its output while its clock is stopped.
     - unit bench ``sram_clock`` (five seeds): it counts the macro's clock
       edges against the cycles with ``ce``, with the reset held or with
       ``scan_en`` high, and checks the read data after each read and its
       hold over idle cycles. It fails with the gate held open and with the
       reset left out of the gate. The top-level bench's memory clock check,
       added after release 1.1, allows for both exceptions.
   * - R17
     - The six SRAMs' 26.49 mW did not add up from the parts the plan named
       (18.2 mW on clock pins and 7.4 mW stated give 25.6 mW).
     - minor
     - The plan names the macros' leakage (0.77 mW) and their other pins
       (0.16 mW) as the rest.
     - run 035 (``scripts/power_table.py`` on run 033's build: power by
       group, by cell kind and by unit at both levels, each sum equal to
       sign-off's total) and the same table on the release build of
       run 038

Findings from a second reading
==============================

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 27 18 13

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - The top's static IR drop check might leave out the partitions'
       current, so a top within 2% could still drop more through its M8 and
       M9 straps.
     - serious
     - None needed in the design. The IR check loads each hardened partition
       with the power of its own run by default, so the top's drop includes
       the four partitions. This is confirmed at the first routed top.
     - IR check of the routed top in the whole sign-off run of run 031
       (``make signoff``). Its report says ``each sampler_partition counts
       with the 34.61 mW of its own run``, and its IR report gives
       ``Total power      : 1.50e-01 W``, the top's 150.4 mW with the four
       copies in it.
     - Confirmed, and the top passes: ``drop/VDD 0.98214 % (at most 2),
       6.87 mV at u_part_nw (45.3, 266.349)`` and ``drop/VSS 0.94971 %``
       (run 031). With the partition's 0.49% the sum is 1.47%, under 3%
       (``make check-targets``, run 031). Covered.
   * - S2
     - Port budgets count from the mean clock arrival at the port registers,
       not from the ``clk`` pin. A neighbour whose registers are clocked
       earlier or later than the unit's port registers loses that difference
       from the budget.
     - serious
     - The constraints of both levels count port delays from the mean clock
       arrival at the port registers (``at_mean_arrival``). Integration must
       deliver ``clk`` to the neighbours' registers at the same latency as
       the unit's port registers, or budget the difference (Bohorok-TEX
       interfaces, section Port timing).
     - timing of the routed top (run 019), whose 1,087 port registers lie
       within 17.8 ps of their mean of 469.2 ps at SS, flat timing (runs 019
       and 020), and the latency that integration must allow for, measured
       in run 020 (Bohorok-TEX integration, section Clock delivery)
     - In the constraints, the interface and the integration notes. In
       sign-off of run 031 the top's 1,088 port registers lie within 16.3 ps
       of their mean of 458.1 ps at SS, and the partition's 516 within
       21.0 ps of 246.8 ps. Flat timing gives 57.8 ps of skew across both
       levels (run 031). Covered.
   * - S3
     - Fill credits pulsed right after reset are lost if the fabric leaves
       reset later than the unit. The fabric then never sends a fill beat,
       and every line miss waits for ever.
     - serious
     - Credits are returned only after the post-reset sweep, at least 256
       cycles after the core reset is released. The fabric must be counting
       by then.
     - ``test=resets``, whose fabric model is released 3 cycles before and
       200 cycles after ``rst_n`` rises and drops credits while in reset,
       and ``test=slots`` (5 cycles before, 60 after); both check that no
       credit comes before the sweep ends and that the fabric holds four.
       In the four-state simulation of the top's synthesized netlist
       (run 019), ``l2_fill_credit`` is high in exactly four of the 600
       cycles after reset and never unknown.
     - In the RTL: the fill buffer owes its four credits from reset and
       pulses them, one a cycle, once the spine's sweep and all four
       partitions' ``evt_sweep_done`` pulses are in, about 268 cycles after
       the release. Covered.
   * - S4
     - Fills stealing tap cycles limit a page-coherent stream to about 0.89
       lookups a cycle.
     - serious
     - A four-word fill queue for each bank writes each word when no tap
       reads that bank. A tap on the set of the tap before it reuses the held
       tag row, which frees tag SRAM cycles for the tag read-modify-write.
     - ``test=workload``, whose sustained stream drifts onto new lines
     - In the RTL. The workload run with line misses measured
       ``lookups_per_cycle`` 0.992 on the RTL of e90397e and in runs 018
       and 019. Covered.

Findings on ECO 1
=================

One reviewer read the statement of work and the plan with its section on
ECO 1 (release 1.2). The cases that hold are:

* No register is added, so latency, scan chains and resets are unchanged.
* NaN, infinity, NEVER and ALWAYS keep their rules.
* An ``ID`` read during a reset follows the unchanged handshake.
* The ECO's limits equal the levels' limits.
* The workload draws no denormal depth, so its power and throughput can be
  compared with release 1.1.

The tests named below run on the patched copy of the sources (Bohorok-TEX
specification, section ECO 1).

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 27 18 13

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R18
     - The plan copied the fan-in cone of ``score_weight`` (324 cells) into
       the routed partition, with about as many nets rerouted in the depth
       filter. The routed partition of release 1.1 shows 347 faults to the
       router's own check that its GDS does not, and an incremental detailed
       route of 16 nets beside that cone stopped with DRT-1231 after 44
       minutes and 12.9 GB.
     - serious
     - Taking denormals as zero equals narrowing the both-zero term to the
       exponent bits, so the netlist patch is an inverter in place of two
       gates. Only the ECO's nets are routed, in a scratch session read from
       the DEF with every other net held as fixed special wiring, and the
       method is proven on release 1.1's partition with a trial edit first.
     - runs 039 (trial route) and 040 (the ECO), with
       its count of nets rerouted and the router's check before and after
     - In the layout patch and ``flow/scripts/eco_route.tcl``. The trial
       route (run 039) routed 15 nets for 14 listed with no violation and
       passed sign-off's ``routing`` and ``drc``; a plain incremental route
       of the same edit stopped with DRT-1231.
   * - R19
     - [frozen] ``layers`` holds every shape on a layer. The partition's
       grid shares M1, M2 and M5 with its signals, so holding the grid by
       layer fails on the first new pin or wire.
     - minor
     - The top keeps M8 and M9, which carry only its grid, by layer. A
       script of the project's own (``make eco1-supply-wiring``) compares
       the supply wiring and supply pins of release 1.1 and the ECO at both
       levels. The removed cells are listed under ``except``.
     - ``make eco1-checks-fail-once``: the script passes on release 1.1's
       partition against itself and fails on it with one M5 strap cut
       (``tests/cases/cut_strap.tcl``)
     - In the sign-off configurations and the Makefile. Seen to fail on
       the cut strap.
   * - R20
     - The plan put the top's change in the ``reg_clk`` domain. ``ID`` is
       selected into ``ack_rdata_q``, which is clocked by ``clk``, so the
       patch would have been timed on the wrong clock.
     - minor
     - The changed registers are ``ack_rdata_q[1:0]``, timed on ``clk``
       under the register port's ``set_max_delay`` of one period.
     - the top ECO's setup on those endpoints (run 040)
     - In the top's patch, which passes sign-off's ``equiv`` and ``rtl``.
       In run 040 ``ack_rdata_q[0]`` and ``[1]`` keep +321.9 and +357.1 ps
       of setup on ``clk`` (+367.2 and +397.3 ps in release 1.1) and
       +30.0 and +37.4 ps of hold at FF.
   * - R21
     - A bound on nets rerouted taken from the cones fails when the router
       moves a neighbour. ``clock_tree`` compares only the tree's cells,
       places and sinks, so a clock wire that the router moves is not
       caught, while hold at FF has only a few ps to spare.
     - minor
     - The bound is the patch's own nets, and the trial route (run 039)
       showed that the router can release a neighbour, which then fails the
       goal rather than being allowed for. A script of the project's own
       (``make eco1-clock-arrivals``) holds every clock sink's arrival
       within 2 ps of release 1.1.
     - ``make eco1-checks-fail-once``: the script passes on release 1.1's
       partition against itself and fails on it with one clock buffer a
       size down (``tests/cases/resize_clock_buffer.tcl``, 1,430 sinks
       moved, the largest by 2.82 ps)
     - In the Makefile and the ECO's goals. On the ECO of run 041's build
       every sink is within 0.006 ps in the partition and 0.082 ps at the
       top, and no neighbour was rerouted. Only 6 of the partition's 82
       ``BUFx12`` tree buffers move a sink by more than 2 ps when resized
       one size down, and only late rising arrivals at SS are compared.
   * - R22
     - The depth filter's unit bench draws 0x0000_0001 and 0x8000_0001 and
       compares them by value, so it fails on the patched RTL.
     - minor
     - That bench's model is in the patch and takes denormals as zero, and
       the unit benches run on the patched copy.
     - ``make eco1-unit-tests``, and ``make eco1-bench-fails-on-1.1``,
       which runs the directed tests on release 1.1's RTL and passes only
       when it sees all 18 expected failures
     - In the patch. On release 1.1's RTL 112 of the 640 denormal cases
       fail at each of five seeds, the spine bench fails its ``ID`` read,
       and ``test=denormals`` fails its ``ID`` read and 448 lookup results.

Findings on the order rules
===========================

The finished-result order of the depth filter, the regroup buffer's age
limit, the rotating line-miss and sector-request orders and the register
port's reset order were reviewed in the same way, on the statement of work,
the plan and the changed rules. The cases that hold are:

* A finished result waits for at most seven others, and the depth filter's
  bypass is taken only when no result waits.
* Each rotating order passes a waiting requester over at most three times,
  including one that arrives in the cycle the pointer moves.
* A page-coherent stream that hits keeps the regroup buffer empty, and a forced
  issue replaces a page issue one for one, so the throughput and the one-cycle
  page match are kept.
* Under a register-port reset alone, the running flag falls 11 ``clk`` periods
  before the request toggle is cleared, against about four of synchronizer
  skew, so the ``clk`` side clears its acknowledge before it can see the
  toggle fall, whichever way metastability resolves.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 27 18 13

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R23
     - A tap that comes back from the texel cache is stored as older than
       every tap held. A stored tap X on page R waits while one tap in two
       or three is on page Q and the rest on page P, each page moving to a
       new line every few taps: each forced issue finds a tap of the other
       page that has just come back, older than X.
     - serious
     - Every entry, a tap that comes back included, is stored as the
       youngest, so the taps older than X are fixed when X is stored and X
       issues within 18 x ``REGROUP_DEPTH`` issue cycles of becoming
       eligible (270 at the built depth of 15).
     - Unit bench ``texel_path``, phase ``returning_stream``: 30,000 cycles
       of the stream above at depths 8, 16 and 24, failing on any stored tap
       eligible for more than 18 x depth issue cycles. It fails on the RTL of
       560496b at every seed (the longest wait 16,987 issue cycles at depth
       16), and the longest wait after the fix is 56. The top-level bench has
       no run that shows this at the ports.
     - Fixed. In the layout of run 046.
   * - R24
     - Tap TA waits for line A of set 0, and a lone tap on line D of the same
       set misses into the other way. Both fills complete, both ways are
       fresh and no miss register is busy, so a new miss to set 0 may take
       A's way before TA issues. TA misses again, refetches A into D's way,
       and the round repeats.
     - serious
     - A fresh way is never a victim. A tap that finds no victim waits on a
       busy miss register as before, and with none busy it goes back
       eligible at once (``replay_retry``). The taps that the fresh ways
       wait for are then already eligible and older than it.
     - Unit bench ``texel_cache``, scenario ``fresh``, which checks every
       victim against a tag model and counts refetches. On the RTL of
       560496b it fails (a fresh way taken, a line fetched twice), and after
       the fix no line is fetched twice. At the ports, ``test=caches``
       (``lru_fill_case``) reads 8, 4 and 4 requests for its three lines on
       560496b and must read 4, 4 and 4.
     - Fixed. In the layout of run 046.
   * - R25
     - A bound of 4,000 cycles on a lookup's wait, stated for fixed port
       rates, fails for one lookup whose footprint straddles page-table
       sectors at every level: 16 second-level misses in turn, each served
       about every 400 cycles behind the other partitions' requests.
     - serious
     - The interface states the bounded choices and no single figure, and
       the specification gives each testbench run's bound.
     - The interface, Valid/ready. The corner footprint with a congested
       request port is not a testbench run.
     - Documents changed.
   * - R26
     - If the core reset cleared the acknowledge toggle or the running flag's
       synchronizer, a core reset after an odd number of accesses would
       repeat the last access after the sweep.
     - serious
     - None needed. The acknowledge toggle follows the synchronized running
       flag alone and takes no core reset (specification, Register-port
       reset alone).
     - ``test=resets`` (a register read meeting the core reset). A core
       reset after an odd number of accesses with no request pending is not
       a separate case.
     - Holds.
   * - R27
     - If the address and write data registers took the register-port reset,
       an access that the ``clk`` side performs after the reset fell could
       use a torn address.
     - minor
     - None needed. Those registers have no reset and change only when a
       request is launched.
     - Unit bench ``register_crossing`` (a write in flight at the reset).
     - Holds.

Mutants left by the benches
===========================

Sign-off draws 30 mutants at each level. Two survived the benches of run 031
and of its repeat on another machine, and each now has a test that kills it.
One survived the locked testbench of release 1.1 (run 038). The top-level
bench's memory clock check, added after that release, kills it, and a unit
bench does too, so the top's draw of release 1.1's RTL scored 30 of 30, where
run 038 scored 29. With that check
the top's mutants 19, 22 and 23, which hold a reset active, fail instead of
hanging.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - draw
     - mutant
     - why the benches missed it
     - test that kills it
   * - partition, 20
     - ``rtl/sampler_partition.sv:322``, ``ptw_credits`` stuck at 1, so a
       second page-table request can leave before the credit returns
     - The partition draw runs the top-level bench, in which the spine
       returns the page-table credit in the same cycle as the reply. The
       partition's walk then goes idle exactly when the credit comes back,
       and the stuck credit changes no port of the top.
     - The partition's own bench (``sampler_partition_tb``, an extra bench
       of the partition's sign-off) holds each credit 12 cycles after its
       reply, repeats a lookup whose four pages all miss, and fails on any
       request sent without a credit (``FAIL page-table request 30f10
       without a credit`` with the mutant on). An extra bench does not count
       at a release, where the partition's score is 29 of 30 by the
       top-level bench.
   * - top, 30
     - ``rtl/fill_beat_queue.sv:103``, the compare ``entry_miss_reg[e] ==
       m`` inverted in the ``pending`` term of bank 0's fill queue in
       ``u_part_ne``, which is partition logic drawn at the top
     - ``pending`` tells the texel cache that a miss register still has a
       word queued, and so sets when a line counts as complete and in what
       order fills write their tags and update the LRU. Data cannot go
       wrong, since a queued word is always written before a hit can read
       it. The existing queue test never had a word in entry 0 at the
       moment that matters.
     - ``test=caches``, corners 0 to 3, killed it up to 560496b: three lines
       of one set, with the first line's last word queued in bank 0's entry 0
       behind the second line's last word while a one-texel stream keeps
       bank 0 read. The second line had to complete first and be the line
       evicted and fetched again (4, 8 and 4 line requests), and the mutant
       gave 5, 7 and 4. Since a fresh way is never a victim (9f4ab94), no
       line is evicted there, and the same mutant survives the top's draw
       as 31 (see below).
   * - partition, 25 and 101 (9f4ab94)
     - ``rtl/texel_cache.sv:692``, a fill's enable of one fresh bit stuck at
       0 (set 3 way 1, and set 19 way 0), so that way is never kept for its
       waiting taps
     - The fresh-way case ran over the sets in rising order, and each set's
       first line then took way 0 in sets 0 to 15 and way 1 in the others,
       so only one fresh bit of each set was tested.
     - ``test=caches``: the fresh-way case again after a flush, with the sets
       in falling order, so each set's first line takes the other way. Both
       fail with ``set N: 4 requests for a third line while one way was
       fresh and the other owned``.
   * - partition, 3 (9f4ab94)
     - ``rtl/texel_cache.sv:676``, the LRU bit written by a fill of set 27
       inverted
     - None. The mutant is equivalent. A filled way is fresh until a tap hits
       it, and while it is fresh the victim is the other way or there is
       none, whatever the LRU bit says. The hit that clears the fresh bit
       writes the LRU bit to the value that the fill wrote. So no LRU value
       written by a fill is read, in any set.
     - None possible. The fill's LRU write is redundant in the RTL as well.
   * - top, 31 (9f4ab94)
     - ``rtl/fill_beat_queue.sv:103``, as top 30 above, in entry 0 of bank
       0's queue in ``u_part_ne``
     - The mutant moves register 0's completion up to about three cycles
       early or a few cycles late. A tap is taken only while the bank's
       queued words and the taps on their way to it number fewer than four,
       so every word queued before a tap issues is written before it reads
       the bank, and an early completion cannot return a stale texel. A
       probe on the mutant over ``caches``, ``workload``, ``misses`` and
       ``backpressure`` saw 21 early completions and no read of a queued
       row.
     - None at the ports. Only a cycle-exact reference model could see the
       changed completion time. It stays a survivor, and the top's draw
       scores 29 of 30.
   * - top, 17 (run 038)
     - ``rtl/sram_256x64.sv:22``, the reset of bank 0's SRAM clock gate in
       ``u_part_se`` stuck at 1, so the gate stays open and the macro is
       clocked in every cycle
     - A macro clocked without ``ce`` only loses its held output, and the
       design reads the output only in the cycle after a read, so no port
       changes. Release 1.1's testbench was locked and did not watch the
       macros' clocks.
     - ``test=latency``, through the top-level bench's memory clock check:
       bank 0's model fails on a clock edge without ``ce_in`` once the core
       has been out of reset for six cycles (Bohorok-TEX specification,
       section Verification). The unit bench ``sram_clock`` also fails, with
       ``FAIL output ... not held``, when the gate's enable is held at 1.
