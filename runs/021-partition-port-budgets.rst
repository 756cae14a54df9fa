Partition port budgets from the flat top
========================================

The partition's budgets of run 017 were derived from the top's clock tree stage with estimated
wires, and counted the outside time of an output from the partition's own mean clock arrival.
Two faults came with that: an output's budget carried the 27 ps setup uncertainty a second time,
and it moved with any offset between the partition's mean arrival and the spine register that
captures it. In run 019 the spine's registers sat 26 to 52 ps after the partitions', so the
figures were off by that much in either direction.

``scripts/port_budgets.tcl`` now links both routed netlists of runs 017 and 019 flat with each
copy's SPEF (the same linking as flat timing, ``scripts/flat_link.tcl``) and times each partition
pin at the leaf pin just inside it. An input's need is its latest arrival after the clock of the
spine register that launches it, and an output's is the time from the pin to the spine register
that captures it, less the uncertainty, so both hold when the top clocks its facing registers at
the partition's mean arrival.

.. code-block:: text

   reference: u_part_sw mean arrival 434.1 ps over 5674 clock pins
   reference: u_part_nw mean arrival 418.7 ps over 5674 clock pins
   budget: north  input  measured  407.3 ps at u_part_ne/ptw_rsp_data[14] (top slack 250.5 ps), budget 430 ps
   budget: north  output measured  239.0 ps at u_part_ne/ptw_req_valid (top slack 375.3 ps), budget 260 ps
   budget: middle input  measured  319.5 ps at u_part_nw/cfg_map_log2[1] (top slack 284.9 ps), budget 340 ps
   budget: middle output measured  463.1 ps at u_part_se/res_valid (top slack 46.9 ps), budget 490 ps
   budget: reset  input  measured  238.8 ps at u_part_ne/rst_n (top slack 414.3 ps), budget 260 ps
   budget: south  input  measured  357.2 ps at u_part_ne/fill_data[47] (top slack 299.1 ps), budget 380 ps
   budget: south  output measured  396.3 ps at u_part_se/miss_valid (top slack 257.6 ps), budget 420 ps

Each budget is the measured need plus a margin of 20 ps, rounded up to 10 ps, and never below
the budget that the partition was first closed against, so no budget is loosened. Three inputs
tighten, and the outputs keep their earlier budgets. The partition is placed and routed against
these figures, which its sign-off configuration holds as well; they stay fixed through closure.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - run 017 budget
     - flat need (run 019)
     - budget from now on
   * - ``lk_*``, ``ptw_rsp_*``, ``ptw_req_credit``
     - input
     - 410 ps
     - 407.3 ps
     - 430 ps
   * - ``lk_credit``, ``ptw_req_*``
     - output
     - 340 ps
     - 239.0 ps
     - 340 ps
   * - ``res_credit``, ``cfg_*``
     - input
     - 340 ps
     - 319.5 ps
     - 340 ps
   * - ``res_*``, ``evt_*``
     - output
     - 590 ps
     - 463.1 ps
     - 590 ps
   * - ``rst_n``
     - input
     - 240 ps
     - 238.8 ps
     - 260 ps
   * - ``fill_*``, ``miss_credit``
     - input
     - 350 ps
     - 357.2 ps
     - 380 ps
   * - ``miss_*``
     - output
     - 470 ps
     - 396.3 ps
     - 470 ps

The earliest input arrives 71.8 ps after the reference (``ptw_req_credit``), so the minimum input
delay of 0 ps is on the safe side for hold. The ``res_*`` miss of run 018 (-15.2 ps against
590 ps) came from routing against 533.3 ps and signing off against 590 ps, and is closed by
routing against 590 ps. Not checked here: the figures after the top's tree is balanced to the
partitions, which the next top run measures.
