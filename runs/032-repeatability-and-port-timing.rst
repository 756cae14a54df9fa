Run 032: repeated routing stages, and the flow's port timing brought to sign-off's
==================================================================================

A second ``make signoff NUM_CORES=6`` at f9eedc6, from a fresh clone on another machine of the
same kind, did not reproduce run 031 at the top. Its flow lines matched run 031 through the
clock tree and the top's global route before repair, and parted in the first repair round::

    grt_round_1:  setup slack at SS -38.2, hold slack at SS 10.5, at FF -2.7, tns max -2463.71   (run 031: -20.3, 17.1, 4.2, -37.48)
    grt_vt_swaps: setup slack at SS 1.6, hold slack at SS 27.4, at FF 12.3                       (run 031: 5.4, 22.0, 10.5)
    final:        setup slack at SS 2.3, hold slack at SS 12.0, at FF 8.2                        (run 031: 8.4, 15.1, 6.3)

Sign-off there read -3.0 ps of setup at SS (``l2_fill_valid`` to the fill return's clock gate)
and a slew of 333.9 ps at ``u_result_collector/_3325_/Y``, and failed. The partition's figures
equalled run 031's. This run repeats the routing stages here, and finds why the flow's final
figure (+2.3 ps) was 5.3 ps better than sign-off's on the same SPEF.

Repeats on this machine
-----------------------

The top's global route stage was run from run 031's ``4_cts.odb`` with the flow of f9eedc6,
each in a folder of its own, varying what could differ between two machines:

.. list-table::
   :header-rows: 1

   * - repeat
     - what varied
     - stage lines
   * - A, B
     - nothing, 6 threads, side by side
     - equal to run 031's
   * - C
     - 4 threads
     - equal
   * - D
     - 6 threads held to two cores (``taskset``), with the machine otherwise loaded
     - equal
   * - E
     - no address-space randomization (``setarch -R``)
     - equal
   * - F
     - the C library's AVX-512 code paths masked (``GLIBC_TUNABLES``)
     - equal
   * - G
     - a folder name 90 characters longer and a 20 kB environment variable, which move every
       string on the heap
     - equal
   * - H
     - AVX2, FMA and AVX-512 masked, which selects the baseline maths routines
     - equal

A's DEF equals run 031's, and A and B wrote the same DEF, netlist and route guides, with the
nets' guides and the instances in the same order. The two ``.odb`` files differ in size by 424
bytes, in tables of object ids that read as odb's internal hash buckets. Detailed routing of B's database gave a DEF equal to run 031's. The partition,
from one tree-stage database with the new flow below, gave equal stage lines at global route,
detailed route and the ECO, and an equal final DEF, netlist and SPEF, in two runs side by side.

No command varied here, so the one that parted on the other machine is not named. Its
databases are not available here to compare. What remains of the difference between machines
is the processor itself, which none of these repeats can vary. Two things follow. The flow's
result must not rest on how closely a given run ends, which the ECO's margins now cover
(specification, section Timing closure), and the release is proven by two independent clean
runs (runs 033 and 034).

A third detailed route (repeat A) was killed by the kernel for lack of memory: with two top and
two partition detailed routes at once the sessions needed more than 47 GB. A top's detailed
route takes 13 to 15 GB and a partition's 12 to 13 GB.

Port timing
-----------

The flow read the constraints in each stage before any parasitics, so the register from which
the port budgets count was picked on cell delays alone. Sign-off reads the extracted
parasitics first. On run 031's routed databases, with the final SPEF:

.. list-table::
   :header-rows: 1

   * - session
     - top, ``l2_fill_valid``
     - partition, ``res_data[22]``
   * - flow: constraints, then SPEF, SS and FF loaded
     - +8.40 ps
     - +12.46 ps
   * - SPEF, then constraints, SS and FF loaded
     - +4.27 ps
     - +6.33 ps
   * - SPEF, then constraints, SS alone (as sign-off)
     - +4.19 ps
     - +3.10 ps
   * - sign-off
     - +4.2 ps
     - +3.1 ps

With both corners loaded, ``at_mean_arrival`` picks the register nearest both means at once.
On the partition it took ``u_depth_filter/g_slot[6].tap_weight[54]``, behind a clock gate, whose
late arrival at SS is 3.2 ps after that of the register which sign-off picks at SS alone
(``u_regroup/pair_older[73]``), though both lie within 0.3 ps of the mean of early and late.

The flow now reads the constraints again each time the parasitics change, and picks the register
as sign-off's SS session does. The ECO of the new flow on run 031's routed databases reads
``eco_before: setup slack at SS 4.2 ... at FF 6.3`` at the top and ``3.1 ... 13.9 ... 5.6`` in
the partition, sign-off's figures. Its new slew step took ``u_part_sw/res_credit`` from 323.9 to
266.1 ps by one swap (``u_result_collector/_3325_``, the INVx1 that drives ``res_credit[0]``
across the spine into ``u_part_sw``, to LVT). That pin has no limit in the partition's timing
view, so sign-off judged the driver's output at 319.8 ps and not the 323.9 ps at the far end.
The other pins over the 305 ps target lay on one net in ``u_l2_pagetable_cache`` (up to
310.0 ps), whose driver, an AOI211x1, is already SLVT. Repair at global route now keeps a 10%
slew margin, which buffers such nets before routing.

EST-0104
--------

On the trial build of the new flow (run 031's build with the flow changed, from the floorplan on)
the top's global route stage stopped at its last step, ``repair_timing -setup -sequence
vt_swap``, with ``[ERROR EST-0104] inconsistent parasitics state``, in two runs alike. The
round before had left two endpoints under zero, where run 031's had none, so the step had work
for the first time. The same command on the stage's database in a short session did not stop, and
an extra parasitics estimate after the constraints did not help. The step was removed: the ECO
repairs those endpoints on the routed database with the same swaps and the exact timing.

::

    grt_round_2: setup slack at SS -1.6, hold slack at SS 27.5, at FF 11.3, tns max -1.97
    grt: setup slack at SS -1.6, hold slack at SS 27.5, at FF 11.3, tns max -1.97

Trial of the new flow
---------------------

The trial build went on by hand from the top's global-route database above (the stage had written
it before the removed step): detailed route, the ECO and the final stage, at 6 threads. The
partition had come through ``make`` on the same flow. Sign-off read each level as the flow's
final stage did:

.. list-table::
   :header-rows: 1

   * - level
     - flow, ECO
     - flow, final
     - sign-off
   * - partition, setup at SS / hold
     - +6.6 -> +9.6 ps (one cell to SLVT) / +4.8 ps at FF
     - +9.6 ps / +4.8 ps at FF
     - +9.6 ps / +7.4 ps, ``SIGNOFF PASS sampler_partition: 29 passed``
   * - top, setup at SS / hold
     - +1.4 -> +9.4 ps / +4.7 ps at FF
     - +8.4 ps / +4.7 ps at FF
     - +8.4 ps / +4.7 ps (``--only timing``, every item passed)

At the top the ECO sped up three data cells and slowed ``clkbuf_leaf_0_clk`` to RVT above 382
registers (hold below it 7.9 -> 4.7 ps), which took the worst setup from +2.9 ps to above the
8 ps margin::

    eco: clock cell clkbuf_leaf_0_clk slowed to BUFx12_ASAP7_75t_R: worst setup 2.9 ps -> none under the margin, shortfall to the margin 5.1 -> 0.0 ps, hold below it 7.9 -> 4.7 ps (382 registers)

The final stage's extraction, made after the swaps, reads 1 ps less than the ECO's, made before
them. The partition's worst hold at FF in the flow is an input path (``fill_data[75]`` to
``fill_data_q[75]``), whose budget counts from the register that sign-off picks at SS. Sign-off's
FF session picks its own register, and its worst hold at FF is +7.4 ps in both modes.

Not checked
-----------

The other machine's run could not be repeated or read here. The EST-0104 stop is not traced to
its cause.
