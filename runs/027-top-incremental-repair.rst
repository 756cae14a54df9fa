Top repaired inside the incremental global route
================================================

Run 023 lost 50 ps of setup at the top's second round of repair, which routed the whole top afresh.
Its worst path ran from the ``shd_res_ready`` port at the top's foot, (133.2, 0) um, through the
input buffer and one wire buffer at (125.8, 59.4) um, to the result collector's clock-gate
enables at about (103, 184) um. The net from the wire buffer to its three loads, about 148 um,
had 114 ps of slew at the load after the first round's route and 240 ps after the second, for a
wire delay of 37 and 80 ps. No repair had touched that net; the fresh route had moved it.

Trials, on the tree-stage database of run 023 (partition of run 022), four threads each, judged at
global route:

.. list-table::
   :header-rows: 1

   * - trial
     - round 1 setup / hold SS / hold FF
     - round 2 setup / hold SS / hold FF
   * - run 023: fresh route after each round
     - -7.7 / +19.5 / +0.1 ps
     - -58.1 / +23.7 / +5.2 ps
   * - incremental session at the top
     - -42.3 / +22.5 / +3.4 ps
     - +3.9 / +29.1 / +10.7 ps
   * - incremental, and ``repair_design -max_wire_length 100``
     - -9.3 / +28.7 / +7.3 ps
     - +0.6 / +29.6 / +9.7 ps

The incremental session completed at the top: GRT-0228 did not appear on the 56.75 um spine. Its
first round alone left the ``shd_res_ready`` path at -42.3 ps; splitting wires over 100 um (the
limit that placement already keeps) took that round to -9.3 ps. The third trial was carried
through detailed route (0 violations), the ECO stage and the final stage:

.. code-block:: text

   eco_before: setup slack at SS -4.3, hold slack at SS 21.6, at FF 8.5, tns max -8.33
   eco: 2 cells swapped to another threshold voltage, 2 for setup and 0 for hold
   eco_after: setup slack at SS 2.4, hold slack at SS 21.6, at FF 8.5, tns max 0.00

Its electrical report lists no slew or capacitance miss (run 023: 336.5 ps at
``u_result_collector/_3325_/Y`` against 320 ps). The worst paths after the ECO are
``u_l2_pagetable_cache/vpn[21]`` to ``ptw_req_credit[1]`` (+2.4 ps) and a partition output into a
result-collector clock gate (+5.2 ps). The third trial's settings went into
``flow/scripts/global_route.tcl`` (commit c2beb37). The trials ran outside the build folder and
were not run through sign-off.

The same database's views served the first try of ``make view-readback`` (setup +2.4 ps and
hold +24.7 ps at SS in ``func``, hold +8.5 ps at FF), which matches the flow's final figures.
