Partition sign-off
==================

``signoff run signoff/sampler_partition.toml --record`` was run twice on the database and GDS of
run 017. The first run, with the first port budgets (533.3 ps outside every port), left nothing
failing under any of the partition's pending rows, so the rows were removed. The second run, with
the budgets derived from the top's paths, passed every check but one:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 364 s
           fail output_setup/func/SS: -0.015183 ns (at least 0), res_data[16]$_SDFF_PN0_/QN to res_data[16]; 2 of 96 endpoints miss, by 0.03022 ns in all
   PASS  drc          3 of 3 items passed, 878 s
   PASS  lvs          7 of 7 items passed, 108 s
   PASS  gatesim      20 of 20 items passed, 812 s
   SIGNOFF FAIL sampler_partition (not signed off): 26 passed; failed: slack

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS (func), all paths but the two outputs
     - +30.8 ps before the new budgets; -15.2 ps at ``res_data[16]`` with them
   * - hold slack (func and shift)
     - +16.0 ps at SS, +1.5 ps at FF
   * - clock latency, skew and slew (sign-off's figures)
     - 243.4 ps at SS, 63.0 ps, 47.0 ps
   * - port skew
     - 30.7 ps
   * - static IR drop
     - 0.49% (3.44 mV), limit 1.0%
   * - power at the workload
     - 35.8 mW, of which 26.5 mW is the SRAMs' stated power
   * - cells, utilization
     - 32,326 placed cells, 4,644 um2, 55.3%
   * - wire length
     - 220,378 um, 332,300 vias
   * - DRC, router faults
     - 0 (11,727 markers in the rules that stock blocks break, not judged)

The miss is the price of a budget set after routing: the partition was routed against 533.3 ps
outside its ``res_*`` outputs, and the top's tree stage asks for 580.9 ps (590 ps rounded). Flat
timing of the routed top gives these outputs +101.3 to +204.0 ps, so the budget is conservative.
The row stands in the pending list with its figure. SRAM timing rests on typical-only views with
a 10% derate, and power on the SRAMs' stated figures, so both are estimates.
