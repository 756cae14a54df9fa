Run 043: the partition clock latency budget measured on the release RTL
=======================================================================

``make views NUM_CORES=8`` rebuilt both levels in a fresh clone at 5463373 (release 1.1's RTL and
flow) from an empty build, so that the new own checks could be run on a routed design before the
repaired RTL was laid out. The flow's last figures equal release 1.1's (run 038)::

    final: setup slack at SS 8.3, hold slack at SS 16.4, at FF 4.3, tns max 0.00    (partition)
    final: setup slack at SS 8.7, hold slack at SS 16.5, at FF 4.2, tns max 0.00    (top)

The partition's clock latency budget (specification, section Clock tree) had been given from
sign-off's port-register skew alone. ``make clock-budget`` measures it as defined, late rise
arrivals at SS with the 5% derate on the routed netlist and SPEF, at all 5,668 flops and 6 SRAM
clock pins::

    clock_budget: FAIL, 5 sinks after 300.0 ps, latest 300.3 ps at
      u_texel_cache/g_bank[3].u_queue/g_entry[0].stored_word[36]$_DFF_P_/CLK

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - earliest
     - latest
     - mean
   * - flops behind a clock gate
     - 3,973
     - 242.1 ps (``g_lk[2]`` lookup entry)
     - 300.3 ps (bank 3 fill-queue entry 0)
     - 265.7 ps
   * - flops on the ungated tree
     - 1,695
     - 261.8 ps
     - 298.6 ps
     - 275.5 ps
   * - SRAM clock pins
     - 6
     - 253.9 ps (page-table SRAM)
     - 290.5 ps (bank 1)
     - 267.8 ps

The spread is 58.2 ps of the 60 ps allowed, so the released partition misses the budget by
0.3 ps at its late end, behind bank 3's fill-queue gates, which the tree builder fed through a
delay buffer of its own (``delaybuf_3_clk``). The tree stage of this run read 261.0 to 312.6 ps
on placement parasitics. The repaired RTL's layout (run 044) meets the budget with the same
flow, so no flow change was made for it.

The other new checks on this build::

    port_budgets: PASS, all 28 needs (7 pin groups in 4 copies) within the func budgets of flow/sampler_partition.sdc
    closest: u_part_ne north_in, 409.5 ps against 430 ps (20.5 ps to spare) at u_part_ne/ptw_rsp_data[17]
    readback: PASS, func at slow, setup +8.7 ps, hold +16.5 ps    (and shift slow, func fast +4.2 ps hold, shift fast)

``make checks-fail-once`` then saw each fail on its bad input: no budgets parsed, ``north_in``
lowered to 300 ps (``miss: north_in of u_part_ne needs 409.5 ps against its budget of 300 ps``),
600 ps of uncertainty in the read-back (setup -564.3 ps, hold -575.5 ps) and a latency bound of
200 ps (all 5,674 sinks late).
