Run 031: make signoff from an empty build, both levels signed off
=================================================================

``make signoff NUM_CORES=6`` in a fresh checkout at f72c2ff on an empty build folder, one run
without a restart (2 h from synthesis to the target checks). It built both levels to GDS and
the hand-off views, ran ``signoff run`` at each level, then the scan shift and four-state
simulations, flat timing and the target checks. On the same build afterwards:
``signoff run --record`` and ``signoff run --release`` at each level, ``make view-readback``
with the read-back script of a later commit (it leaves ``scan_en`` free in shift, run 030), and
``scripts/port_budgets.tcl``. ``signoff/pending`` was empty.

Record and release, on the same build (``--record`` at each level in a checkout of its own at
f72c2ff, run side by side, their rows of ``runs/signoff.csv`` merged; then ``--release`` at each
level with that record)::

    SIGNOFF PASS sampler_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bohorok_tex: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sampler_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
    SIGNOFF PASS bohorok_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults                 (--release)

What changed since run 028: hold repair may use the kit's delay cells, the partition's hold
margin at global route is 12 ps (15 ps at the top), the partition's south input budget is 420 ps,
and the ECO stage invalidates the timer's delays after each swap, repairs setup to a 5 ps margin
and may slow a capture register's clock buffer (run 030).

Verdicts
--------

::

    SIGNOFF PASS sampler_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bohorok_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan-sim: PASS
    fourstate-sim: PASS
    flat_timing func slow: PASS
    flat_timing func fast: PASS
    flat_timing shift slow: PASS
    flat_timing shift fast: PASS
    check_targets: PASS

Partition
---------

The flow's own lines::

    cts: insertion at SS over 5674 sinks, min 261.5 max 302.3 mean 279.3 ps, spread 40.9 ps
    cts: 3302 hold buffers, 7.40% of cell area, SLVT 23.3%
    grt: setup slack at SS 4.9, hold slack at SS 19.8, at FF 12.0, tns max 0.00
    eco: 0 cells swapped to another threshold voltage, 0 for setup, 0 clock cells for useful skew and 0 for hold
    final: setup slack at SS 12.5, hold slack at SS 13.9, at FF 5.6, tns max 0.00

Sign-off::

    output_setup/func/SS  0.003105 ns (at least 0), res_data[22]$_SDFF_PN0_/QN to res_data[22]
    setup/func/SS         0.023401 ns (at least 0), u_texel_cache/bank_index[0]$_DFF_P_/QN to u_texel_cache/bank_full[2]$_SDFF_PN0_/D
    hold/func/SS          0.013912 ns (at least 0), u_page_translator/check_walk[37]$_DFF_P_/QN to u_page_translator/g_retry[1].entry[14]$_DFF_P_/SI
    hold/func/FF          0.005597 ns (at least 0), (the same path)
    port_skew/func/SS/clk 0.021007 ns (at most 0.044445), fill_data_q[73]$_DFF_P_/CLK at 0.2678, mean 0.2468; 0 of 516 port registers over
    slew/func/TT          43.262 ps (at most 60)
    drop/VDD              0.49157 % (at most 1), 3.44 mV at u_texel_cache/u_tags/u_macro (82.366, 9.744)
    drop/VSS              0.41129 % (at most 1)
    total                 34.61 mW on the run test=workload, mode func, corner TT

Sign-off read the ``res_data[22]`` output 9.4 ps worse than the flow's final stage (+3.1 ps
against +12.5 ps), so the ECO's 5 ps margin, measured on the flow's own extraction, saw nothing
to repair there. It passes; the difference between the two extractions at the outputs is not
traced.

Top
---

::

    cts: both levels at SS, insertion 521.5 ps, skew 48.1 ps
    grt_vt_swaps: setup slack at SS 5.4, hold slack at SS 22.0, at FF 10.5, tns max 0.00
    eco_before: setup slack at SS 8.4, hold slack at SS 15.1, at FF 6.3, tns max 0.00
    eco: 0 cells swapped to another threshold voltage, 0 for setup, 0 clock cells for useful skew and 0 for hold
    final: setup slack at SS 8.4, hold slack at SS 15.1, at FF 6.3, tns max 0.00

Sign-off::

    setup/func/SS         0.004191 ns (at least 0), l2_fill_valid to u_fill_return/u_in_gate/u_icg/ENA
    output_setup/func/SS  0.06288 ns (at least 0), u_l2_miss_arbiter/l2_req_data[40]$_SDFF_PN0_/QN to l2_req_data[40]
    hold/func/SS          0.024649 ns (at least 0), u_result_collector/tail[5]$_SDFFE_PN0P_/QN to u_result_collector/g_buffer[2].entries[127]$_DFFE_PP_/SI
    hold/func/FF          0.0063 ns (at least 0), u_result_collector/head[4]$_SDFFE_PN0P_/QN to u_result_collector/g_buffer[2].entries[92]$_DFFE_PP_/SI
    port_skew/func/SS/clk 0.01626 ns (at most 0.044445), u_l2_miss_arbiter/l2_req_data[44]$_SDFF_PN0_/CLK at 0.4744, mean 0.4581; 0 of 1088 port registers over
    slew/func/TT          47.04 ps (at most 60)
    drop/VSS              0.94971 % (at most 2), 6.65 mV at u_part_sw (45.492, 86.829)
    drop/VDD              0.98214 % (at most 2), 6.87 mV at u_part_nw (45.3, 266.349)
    total                 150.4 mW on the run test=workload, mode func, corner TT
    note: each sampler_partition counts with the 34.61 mW of its own run

The setup miss of run 028 (-12.7 ps from ``l2_req_ready`` into ``u_l2_miss_arbiter/count[6]``)
is gone without an ECO swap: with the partition of this run, the top's routes ended at +8.4 ps
before the ECO. Its useful-skew step therefore did not act in this run; it acted once on run
030's routed top (run 030).

Flat timing
-----------

Both final netlists linked, each copy with its own SPEF, the top's constraints (``make
flat-timing``)::

    func SS   setup WNS 4.2 ps, l2_fill_valid to u_fill_return/u_in_gate/u_icg/ENA
              hold WHS 16.7 ps, u_part_sw/u_page_translator/check_walk[37]$_DFF_P_/QN to u_part_sw/u_page_translator/g_retry[1].entry[14]$_DFF_P_/SI
    func FF   hold WHS 6.3 ps, u_result_collector/head[4]$_SDFFE_PN0P_/QN to u_result_collector/g_buffer[2].entries[92]$_DFFE_PP_/SI
    shift SS  setup WNS 1384.8 ps (scan_en), hold WHS 16.7 ps (as func)
    shift FF  hold WHS 6.3 ps (as func)
    clock: spine      3393 sinks, min  468.3 max  508.0 mean  489.6 ps, skew  39.7 ps
    clock: u_part_sw  5674 sinks, min  459.3 max  498.4 mean  477.7 ps, skew  39.2 ps
    clock: u_part_nw  5674 sinks, min  450.4 max  489.6 mean  468.9 ps, skew  39.2 ps
    clock: u_part_se  5674 sinks, min  458.2 max  497.4 mean  476.7 ps, skew  39.2 ps
    clock: u_part_ne  5674 sinks, min  450.2 max  489.4 mean  468.6 ps, skew  39.2 ps
    clock: insertion 508.0 ps (at most 595), skew 57.8 ps (at most 100) over 26089 sinks

The worst paths across the spine-partition boundary, ``func``::

    boundary: setup into u_part_ne 154.7 ps, u_l2_pagetable_cache/ptw_rsp_data[17]$_SDFFE_PN0P_/QN to u_part_ne/ptw_rsp_data_q[17]$_DFF_P_/D
    boundary: setup into u_part_nw 159.2 ps, u_l2_pagetable_cache/ptw_rsp_data[17]$_SDFFE_PN0P_/QN to u_part_nw/ptw_rsp_data_q[17]$_DFF_P_/D
    boundary: setup out of u_part_sw 76.0 ps, u_part_sw/res_valid$_SDFF_PN0_/QN to u_result_collector/res_credit[2]$_SDFF_PN0_/D
    boundary: setup out of u_part_se 85.8 ps, u_part_se/res_valid$_SDFF_PN0_/QN to u_result_collector/res_credit[2]$_SDFF_PN0_/D
    boundary: hold into u_part_se 48.4 ps (FF), u_request_input/lk_valid[2]$_SDFF_PN0_/QN to u_part_se/lk_valid_q$_SDFF_PN0_/D
    boundary: hold out of u_part_nw 37.2 ps (FF), u_part_nw/miss_data[2]$_SDFF_PN0_/QN to u_l2_miss_arbiter/g_buffer[1].entries[31]$_DFFE_PP_/D
    boundary: hold out of u_part_ne 37.2 ps (FF), u_part_ne/miss_data[2]$_SDFF_PN0_/QN to u_l2_miss_arbiter/g_buffer[3].entries[2]$_DFFE_PP_/D

Targets
-------

::

    partition: utilization 55.2% (target 54%, 52% to 56% accepted), cells 4632, taps 52, macros 3228 of 14325 um2 core
    top: channel between u_part_nw and u_part_sw 8.070 um (at most 12)
    top: 597 pins written in doc/pin_order.rst, 597 in the layout, 0 moved and 0 on another layer since
    sampler_partition: 31003 standard cells, SLVT 7035 (22.7%, at most 32%), hold buffers 4051 (8.93% of 4632 um2 cell area, under 10%)
    bohorok_tex: 21516 standard cells, SLVT 4632 (21.5%, at most 32%), hold buffers 2190 (6.68% of 3345 um2 cell area, under 10%)
    flat: SLVT 22.5%, hold buffers 8.58% of cell area
    ir: worst supply partition 0.49% + top 0.98% = 1.47% (at most 3%)
    check_targets: PASS

Port budgets, each copy's need flat at SS (``scripts/port_budgets.tcl``), all within the
budgets of the specification::

    budget: north input by copy: u_part_sw 256.6, u_part_nw 413.8, u_part_se 241.2, u_part_ne 416.1 ps
    budget: north output by copy: u_part_sw 150.8, u_part_nw 235.0, u_part_se 155.0, u_part_ne 259.0 ps
    budget: middle input by copy: u_part_sw 271.2, u_part_nw 307.8, u_part_se 253.1, u_part_ne 304.3 ps
    budget: middle output by copy: u_part_sw 464.9, u_part_nw 390.4, u_part_se 463.7, u_part_ne 367.6 ps
    budget: reset input by copy: u_part_sw 218.5, u_part_nw 228.9, u_part_se 218.4, u_part_ne 230.8 ps
    budget: south input by copy: u_part_sw 323.4, u_part_nw 367.5, u_part_se 326.8, u_part_ne 368.1 ps
    budget: south output by copy: u_part_sw 382.3, u_part_nw 316.2, u_part_se 420.0, u_part_ne 311.7 ps

View read-back
--------------

::

    readback: setup worst 4.2 ps, l2_fill_valid to u_fill_return/u_in_gate/u_icg/ENA              (func, SS)
    readback: hold worst 24.6 ps, u_result_collector/tail[5]$_SDFFE_PN0P_/QN to ...entries[127]$_DFFE_PP_/SI   (func, SS)
    readback: hold worst 6.3 ps, u_result_collector/head[4]$_SDFFE_PN0P_/QN to ...entries[92]$_DFFE_PP_/SI   (func, FF)
    readback: hold worst 21.4 ps, scan_en to u_fill_return/buffer[313]$_DFF_P_/SE                  (shift, SS)
    readback: hold worst 6.3 ps, u_result_collector/head[4]$_SDFFE_PN0P_/QN to ...entries[92]$_DFFE_PP_/SI   (shift, FF)

In ``func`` the read-back equals sign-off. In ``shift`` at SS its worst hold is the ``scan_en``
input itself, which the read-back leaves free and sign-off holds constant; sign-off's shift hold
at SS is +24.6 ps.

Size
----

Synthesis: 25,137 cells a partition and 15,585 at the top, 116,133 in all, against the plan's
25,000, 14,000 and 114,000. Routed: 31,003 standard cells a partition and 21,516 at the top,
145,528 in all, of which 4,051 a partition and 2,190 at the top are hold cells.
