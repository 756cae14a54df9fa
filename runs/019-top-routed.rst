Top routed and signed off on the partition's views
==================================================

The top was taken from floorplan to GDS on the views of run 017 (LEF, and Liberty written one corner
a session from the extracted database without the port driver), with the 56.75 um spine of run 016.

.. code-block:: text

   outline: spine 56.75 um
   partitions at y 1.104 and 180.624 um
   unloaded buffers removed: 104
   cts: u_part_ne/clk arrival at SS 246.1 ps
   cts: u_part_sw/clk arrival at SS 236.2 ps
   cts: 3075 hold buffers, 6.75% of cell area, SLVT 20.8%
   grt: setup slack at SS -0.3, hold slack at SS 5.2, at FF -3.7, tns max -0.32
   [INFO DRT-0199]   Number of violations = 6725.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 345681 um.
   final: setup slack at SS -3.6, hold slack at SS -3.4, at FF -8.3, tns max -3.61

The ECO stage, run on the routed top, inserted 100 hold buffers and rerouted 896 nets, but its
detailed route reported 185,349 faults at 80% of its first pass and was stopped.

Flat timing (``make flat-timing``: both final netlists, the partition's SPEF read at each copy):

.. code-block:: text

   slack: setup WNS -9.5 ps, TNS -13.1 ps, u_register_port/req_addr[2]$_DFFE_PP_/QN to u_register_file/ack_rdata[26]$_SDFFE_PN0P_/D
   slack: hold WHS -21.6 ps, TNS -1109.1 ps, l2_fill_data[206] to u_fill_return/in_beat_q[206]$_DFF_P_/D
   clock: spine      3393 sinks, min  469.7 max  530.4 mean  500.4 ps, skew  60.7 ps
   clock: u_part_nw  5674 sinks, min  414.9 max  491.4 mean  448.1 ps, skew  76.5 ps
   clock: insertion 530.4 ps (at most 595), skew 115.5 ps (at most 100) over 26089 sinks
   flat_timing func fast: hold WHS -11.9 ps
   flat_timing shift slow: hold WHS -28.0 ps, scan_en to u_fill_return/buffer[313]$_DFF_P_/SE

The first sign-off run of the top showed its GDS holding 185,978 cells away from their places. The
merge into GDS had been given a LEF list without the RVT and SLVT cells' views (the list given on
the command line replaces the platform's), so those cells were streamed as empty dummy macros:

.. code-block:: text

   Warning: Macro not found in LEF file: INVx3_ASAP7_75t_SL - creating dummy macro

The top's merge now names both views, and the run was repeated on the new GDS, whose LVS passes.
The first run's other results, before it was stopped in its DRC step:

.. code-block:: text

   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.003609 ns ... 2 of 8807 endpoints miss
           fail hold/func/FF: -0.001732 ns ... 4 of 8801 endpoints miss
   OPEN  electrical   fail slew/func/SS: 1 pins over; worst u_result_collector/_3325_/Y 0.3763 ns (at most 0.32)
   OPEN  ir           fail drop/VDD: 4.8534 % (at most 2), 34 mV at u_part_se (187.17, 86.829)
   OPEN  equiv        fail macros: 8 of 1847 macro inputs differ from the synthesised netlist: u_part_sw/scan_in[0] ...
   PASS  bench, gatesim, coverage, mutants, crossings, routing, grid, placement, power, clocks

The repeated run found the top's DRC open on the grid's via stacks from M5 to M8:

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 1023 s
           fail rule/M6.W.2: 300 of 'Max. vertical width of M6 : 640nm' at (98.58, 71.28) in bohorok_tex ...
           fail rule/V6.S.1-2-3: 19127 of 'Min. spacing between V6 : 45nm' at (104.14, 73.81) in bohorok_tex ...

In that repeated run the power, IR and levels items stopped with ``macro.report: there is no file
build/signoff/sampler_partition/report.json``, because the partition's own run was being repeated
at the same time and had emptied its folder. The three were run again alone
(``--only power,ir,levels``, ``build/signoff/bohorok_tex_power``): power passes at 155.3 mW, IR
is open at 4.85% on VDD and 4.28% on VSS, and levels is open on the partition's OPEN run. With
these figures ``make check-targets`` misses only the summed IR drop (0.49% + 4.85% = 5.34%).

Still open: the top's DRC in the grid's via arrays (``add_pdn_connect -cut_pitch``), its IR drop (the partitions' current through a 21.6 um M8 and M9 mesh), the
skew across levels (the spine's registers 26 to 52 ps later than the partitions' on average),
the small setup, hold and slew misses, and the ECO stage.
