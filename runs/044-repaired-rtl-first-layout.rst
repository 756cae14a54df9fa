Run 044: first layout of the repaired RTL, stopped at the top's global route
============================================================================

``make signoff NUM_CORES=12`` started at 12:03 in a fresh clone at 0995be7 from an empty build,
with the repairs of the depth filter's result order, the regroup buffer's page preference, the
rotating sector and line-miss orders and the register port's reset. A development run of the
same RTL at 6 threads (dff12b7) had been started 35 minutes earlier and was stopped during the
partition's detailed route; its tree stage equals this run's, but its global route does not
(setup +0.8 ps against +1.4 ps), so for this RTL 6 and 12 threads do not give the same
partition.

The partition closed with more margin than release 1.1::

    grt: setup slack at SS 1.4, hold slack at SS 24.6, at FF 10.8, tns max 0.00
    final: setup slack at SS 10.4, hold slack at SS 18.7, at FF 4.4, tns max 0.00
    clock_budget: PASS, 5688 sinks at 250.2 to 299.4 ps, spread 49.1 ps, budget 240.0 to 300.0 ps within 60.0 ps

At the tree stage the partition's sinks read 263.0 to 305.0 ps (run 043: 261.0 to 312.6 ps).
The latest routed sinks are the texel cache's ungated ``recent_row`` flops, 0.6 ps inside the
bound, and the earliest are the gated fill-word flops of ``g_fill[3]``. The repairs add 14 flops
(5,682 in all).

The top did not close. Its tree stage read -3.0 ps, and its global route ended at -76.6 ps
(TNS -534 ps), worse after its second repair round than after its first (-23.4 ps)::

    grt_before_repair: setup slack at SS -64.5, hold slack at SS -2.4, at FF -1.7, tns max -164.94
    grt_round_1: setup slack at SS -23.4, hold slack at SS 25.0, at FF 0.6, tns max -100.95
    grt_round_2: setup slack at SS -76.6, hold slack at SS 25.8, at FF 11.3, tns max -534.46

The worst path starts at ``u_l2_pagetable_cache/need_send[3]``, passes the request-valid OR and
the rotating sector choice into the miss arbiter's five-way grant, and crosses the grant's select
tree (four long-wire buffers, 25 to 40 ps of wire each) to ``u_l2_miss_arbiter/l2_req_data[27]``.
Its launch clock arrives 73 ps after its capture clock. Release 1.1's top had -5.7 ps at this
stage, on ``l2_req_ready``. No detailed-route repair closes 76 ps, so the run was stopped during
the top's detailed route.

Fix (670d3ce): the second-level page-table cache offers its sector request from a register
(valid, partition and sector), loaded by the rotating choice when empty or being taken, so the
grant and the request mux start at flops. A sector request leaves one cycle later. The next run
is run 045.
