Protocol models
===============

The texel cache's misses, fills and replays, and the page-table misses that share the L2 request and fill path with them, are checked by two Murphi models, which were written from the same rules as the texel cache's RTL and at the same time, not ahead of it. ``model/protocol.m`` models the messages between the partition, the spine and the memory fabric as atomic steps. ``model/pipeline.m`` models the regroup buffer and the texel cache cycle by cycle, with one rule firing per clock edge. Both are run by ``make model`` (Rumur, outside CI), which also builds one seeded error per model and expects the checker to report it.

Message model
-------------

The message model holds one partition with two taps in flight, its one-entry first-level page-table cache with one blocking miss, two miss registers, two sets of two ways with one LRU bit each, and a second partition that issues page-table misses only. The spine has the two-entry line-miss buffer on credits, the L2 request register, the second-level page-table cache and the fill buffer of four entries. The fabric accepts requests, holds them by request id and returns beats in any order, interleaved between requests, only while it holds one of the four credits. A page-table sector returns in one beat, is written as two rows and is then answered.

A message that the receiving state does not expect stops the check: a beat for a miss register that is not waiting, more beats than a line, a beat of another line, a sector for a partition without a page-table miss, a page-table reply without a miss or for another page, and a request whose id is already outstanding.

The model checks:

* data: a valid tag names the line held in its way, a tap reads the texel of its own line, and a page-table reply carries the entry of the page asked for;
* ownership: a way is owned by at most one miss register, a miss register is the only one for its line, and an owned way has no valid tag;
* credits: fill credits and line-miss credits are conserved, and neither buffer overflows;
* progress: from every reachable state each tap can be delivered and each page-table miss answered (Rumur liveness), and no state is stuck.

Pipeline model
--------------

The pipeline model follows the plan's stations from regroup issue to bank read: issue (cycle 7), tag read (8), tag compare (9), bank address staging (10) and bank read (11), where the texel is checked. Its tables are the regroup entries in age order, the tag rows of two ways with valid bits, the LRU bits, the miss registers with the beats received and the words written in each bank, the fill beat buffer and the data banks. The environment offers in every cycle a new tap (any free tap, line and bank) and a fill beat of any outstanding line (any beat not yet sent), so fills come with any latency from one cycle after the miss.

Only these stalls and bypasses are modelled:

* a tag write is a read-modify-write of the row read in the cycle before, and the tag SRAM does one read or one write a cycle;
* fills to one set are serialized by their tag read-modify-write;
* a fill word is written into a bank in a cycle when the tap in bank read uses another bank, and when the beat buffer is full and the oldest beat cannot leave, the taps stall for a cycle and every bank is written;
* a tap whose line equals the line of the tap in compare reuses that compare instead of reading;
* a tap that arrives at an empty regroup buffer is issued in the same cycle.

The pipeline model checks the same ownership and data properties, that no line is valid in both ways of a set, that every busy tap is in exactly one place (one stage, or an entry not issued), that no two tag writes fall in one cycle, and that every tap is delivered. Four covers must be reached or the run fails: two misses to one set in flight, a full beat buffer under a bank read, a regroup buffer full of waiting taps, and a fill tag write with a tap in tag read.

Sizes and abstraction
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - design
     - message model
     - pipeline model
   * - taps in flight
     - 8 lookups, 32 taps
     - 2
     - 3
   * - regroup depth
     - 16
     - not modelled
     - 2
   * - miss registers
     - 4
     - 2
     - 2
   * - sets, ways
     - 32, 2
     - 2, 2
     - 2, 2
   * - lines
     - 2^27
     - 3 (two in set 0)
     - 4 (three in set 0, two pages)
   * - beats a line, banks
     - 4, 4
     - 4 (counted), not modelled
     - 2, 2
   * - fill credits
     - 4
     - 4
     - not modelled
   * - beat buffer
     - small
     - not modelled
     - 1 beat
   * - partitions
     - 4
     - 1, and 1 with page-table misses only
     - 1

Data are abstracted to the name of a line: a way's bank holds a line's name once all its words of that line are written and is torn while a fill is part way through it. The message model keeps one value a way and counts the beats of a line, since with that abstraction the order of beats within one line cannot change an outcome. The interleaving of beats from different lines and sectors is kept. Neither model has depth compares, weights, fallback past one level, the recent-translation registers, flush, reset or the register port. The pipeline model has no L2 path (a miss is sent in the cycle after it is taken and beats may follow at once) and the message model has no pipeline timing. Liveness in Rumur means that a delivery stays reachable from every state; a starvation loop in which the delivery is always avoidable is not found.

Decisions
---------

These were fixed while the models were written and belong in the specification.

#. The victim's valid bit is cleared by the read-modify-write in the compare cycle of the miss, from the row read in the tag-read cycle, so that no tap can hit a way whose banks a fill is writing.
#. The victim is the LRU way unless a pending miss register owns it, else the other way under the same condition.
#. The victim is never the way of the tap in bank address staging, because that tap can be held in bank read by beat-buffer stalls while the new line's beats are written.
#. A miss that finds no register or no way waits for a pending fill in its own set, else for any pending fill, and replays at once when no fill is pending.
#. A miss merges into a pending miss register on the same line whether or not its line miss has been sent.
#. A tap keeps its regroup entry from issue to tag compare. A hit frees it and a miss marks it waiting on a miss register, so a replayed tap never needs a new entry.
#. A fill's tag read-modify-write starts only when every word of every beat is in the banks. It writes the filled way valid, makes it the most recently used, frees the miss register and wakes the taps waiting on that register.
#. Tag-SRAM priority in a cycle is the write that follows a read, then a fill's tag read, then a tap's tag read, and a tap that loses the port is held in tag read.
#. In a beat-buffer stall cycle the tag SRAM is used only by a fill tag write that is already due.
#. A tap reuses the compare of the tap ahead only when no fill tag read or write is made in that cycle, to any set.
#. The line-miss buffer returns its credit when the arbiter takes the miss, and the fill buffer returns its credit when the beat leaves for the partition or, for a sector, when the reply is sent.
#. The second-level page-table cache answers a sector miss from the beat held in the fill buffer after both rows are written, and it fetches a sector once for each partition that misses on it.
#. The fabric must send no beat without a credit, and no two requests with one id are outstanding.

Findings
--------

The message model found no design error. Its first runs stopped on errors of the model itself (reading empty queue entries), and at four beats a line with the beats identified one by one it passed 53 million states in 300 s without finishing, so beats are counted.

The pipeline model found two errors, at three taps and a regroup depth of three, which are fixed in the model as decisions 3 and 10:

* A tap reused the compare of the tap ahead in the cycle of a fill's tag read to that set. It compared against the row from before the fill, missed, merged into the miss register whose tag write and wake-up were in that same cycle, and waited for ever. With three lines in the set and a beat buffer of two, Rumur reported ``liveness property "tap delivered" violated`` (2,699,153 states, 248 s). After the fix the same size gave ``No error found`` (2,343,719 states, 187 s).
* A tap hit way 0 while the LRU way 1 was owned by a pending fill. The next tap missed in the same set and took way 0 as its victim, and the first tap, held in bank read by beat-buffer stalls, read a torn word: ``Assertion failed: ... tap read another line's texel`` (four lines, beat buffer of one, 87,887 states, 1 s). After the fix, Rumur explored 19.1 million states at that size in 294 s with no invariant or assertion failing, but its liveness proof had not ended after 600 s, so liveness at that size is unchecked.

At the regroup depth of two that ``make model`` uses, neither error can be reached: with the check of decision 3 removed, the run gives the same 991,950 states and no error. These two cases are covered by the depth-three runs above and by the testbench.

Runs
----

``make model`` on four threads:

.. list-table::
   :header-rows: 1

   * - model
     - expected
     - verdict
     - states
     - rules fired
     - time
   * - ``protocol``
     - pass
     - No error found.
     - 4,903,554
     - 14,448,026
     - 78 s
   * - ``pipeline``
     - pass, four covers hit
     - No error found.
     - 991,950
     - 3,381,438
     - 62 s
   * - ``protocol`` with an ownership-blind victim
     - failure
     - invariant "one miss register per way" failed
     - 4,018
     - 8,540
     - 0 s
   * - ``pipeline`` with the fill tag write from the miss-time row (R9)
     - failure
     - invariant "owned way holds no valid tag" failed
     - 74,524
     - 147,060
     - 1 s

The whole target took 154 s. The state counts of a failing run differ from run to run, because the four threads reach the error in different orders. A verifier that runs past 300 s, or a seeded model that does not report its error, fails the target. With a limit of 5 s the target stopped at ``protocol: FAIL, past 5 s``.

Differences from the RTL
------------------------

The models follow the rules as they stood when they were written, and the texel cache's RTL
later settled some of them differently. The checked results therefore hold for the modelled
rules, and the RTL's own rules rest on its unit tests and the testbench.

* The models hold fill beats in one beat buffer that stalls taps when full. The RTL queues
  each bank's word in a four-entry queue of its own and refuses a tap only when that bank's
  queue could overflow.
* The models clear the victim's valid bit when the miss is allocated. The RTL writes no tag at
  allocation and treats a hit on a way that a busy miss register owns as a miss.
* The RTL keeps a just-filled way from eviction until a tap has hit it, unless no miss register
  is busy. The models have no such rule.
* The RTL reuses the held tag row for a tap on the same set as the previous tap, with every tag
  write forwarded into that row. The models reuse the compare only for the same line and not in
  a cycle with a fill's tag read.

Both counterexamples were reproduced as directed unit tests of the texel cache, which fail on a
copy of the RTL with the protection removed and pass on the RTL.

Testbench cases
---------------

Each of these comes from a counterexample or a seeded error above.

.. list-table::
   :header-rows: 1

   * - case
     - traffic
     - expected outcome
   * - two misses to one set
     - set holds Q valid, misses to A and B in that set in flight, fills complete in either order
     - both ways end valid with A and B, every tap gets its own line's texel, Q misses afterwards
   * - compare reuse against a fill
     - two taps to line L back to back while the fill of L does its tag read-modify-write
     - both taps are delivered with L's texels
   * - victim under a stalled hit
     - a hit to way 0 of a set whose way 1 is owned by a pending fill, a miss to the same set next, beats arriving back to back
     - the miss waits or takes no way in use, and the hit reads its own texel
   * - beat-buffer stall
     - fill beats every cycle while taps hit the bank that holds pending words
     - taps stall, no word is lost, every tap is delivered
   * - regroup full of waiting taps
     - every regroup entry waiting on fills, and taps waiting on a miss register that is reused
     - every tap is delivered
