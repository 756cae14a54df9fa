Hand-off views read back in fresh sessions
==========================================

The hand-off views were read back as chip integration would read them, in fresh ``sta`` sessions
with one thread each, from copies taken out of the build folder: ``6_final.v``, ``6_final.spef``
and ``6_final.sdc`` of both levels, and the partition's ``sampler_partition.lef`` and
``sampler_partition_{slow,fast,typical}.lib``. These are the views of run 019 (the top) and run 017
(the partition). Neither run is signed off, so nothing here is a sign-off figure.

Top on the partition's Liberty view
-----------------------------------

The first session reads the kit's Liberty at one corner (the files that ``scripts/flat_timing.tcl``
lists, with ``fakeram_256x128`` as the only memory), the partition's view of that corner and the
top's netlist, and times the top in ``func``:

.. code-block:: tcl

   foreach vt {LVT RVT SLVT} {
     read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
     read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
     read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
     read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
     read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
   }
   read_liberty $platform/lib/NLDM/fakeram_256x128.lib
   read_liberty $views/sampler_partition/sampler_partition_slow.lib
   read_verilog $views/bohorok_tex/6_final.v
   link_design bohorok_tex
   read_spef $views/bohorok_tex/6_final.spef
   set ::SIGNOFF_MODE func
   set ::clock_tree_built 1
   read_sdc flow/bohorok_tex.sdc
   set_propagated_clock [all_clocks]

.. code-block:: text

   Warning 198: .../bohorok_tex/6_final.v line 541787, module TAPCELL_ASAP7_75t_L not found. Creating black box for PHY_EDGE_ROW_0_2_Left_659.
   Found 344 unannotated drivers.
   Found 0 partially unannotated drivers.
   setup WNS -3.6088909782669507 TNS -4.566236296226586
   hold WHS 9.360512402622382 TNS 0.0
   ports l2_in max -1.0 (l2_req_ready to u_l2_miss_arbiter/head[3]$_SDFFE_PN0P_/D) min 9.4 (l2_fill_data[206] to u_fill_return/in_beat_q[206]$_DFF_P_/D)

``check_setup -verbose`` printed nothing. The session takes 25 s and 0.7 GB. At SS the worst
setup path is the one that sign-off names (``u_l2_pagetable_cache/vpn[20]`` to
``ptw_req_credit[3]``, -3.6 ps), and the second of its two failing endpoints is the
``l2_req_ready`` input at -1.0 ps. At FF the worst hold is -1.7 ps, and the ``l2_fill_data[206]``
input misses hold by 1.1 ps. The partition's Liberty view therefore gives the top's sign-off
figures back within 0.3 ps.

The same session measured the clock arrival that the port budgets count from, which the document
Bohorok-TEX integration gives as the clock latency that integration must allow for:

.. code-block:: text

   mean clk arrival 468.8771608042624                                            (SS)
   mean clk arrival 282.246412687108                                             (FF)
   mean reg_clk arrival 179.13077504987692                                       (SS)
   partition pin u_part_nw/clk rise max 197.118759 min 173.833908                (SS)
   partition pin u_part_se/clk rise max 222.701797 min 196.728836                (SS)

Flat, both netlists with each copy's parasitics
-----------------------------------------------

The second session reads all four memories' views, both netlists, the top's SPEF and then the
partition's SPEF at each copy, derates the partition's memories by 10% as the top's constraints
derate the spine's, and times the same constraints:

.. code-block:: tcl

   read_verilog $views/sampler_partition/6_final.v
   read_verilog $views/bohorok_tex/6_final.v
   link_design bohorok_tex
   read_spef $views/bohorok_tex/6_final.spef
   foreach copy {u_part_sw u_part_nw u_part_se u_part_ne} {
     read_spef -path $copy $views/sampler_partition/6_final.spef
   }

.. code-block:: text

   Found 2216 unannotated drivers.
   setup WNS -9.464096211233809 TNS -13.07298718950076                           (SS)
   hold WHS -21.555424198438487 TNS -1109.119245325896                           (SS)
   hold WHS -11.864925756003336 TNS -179.16970756465207                          (FF)
   mean clk arrival 437.0431767634929                                            (SS)

It takes 100 s and 2.4 GB a corner. ``scripts/flat_timing.tcl``, run on the same copies with the
``FLAT_*`` variables, gives the figures of run 019 again (insertion 530.4 ps, skew 115.5 ps, every
boundary path between spine and copies with at least +101.3 ps of setup and +52.1 ps of hold at SS
and +27.6 ps of hold at FF). The worst setup path is not the one that it prints:

.. code-block:: text

   slack: setup WNS -9.5 ps, TNS -13.1 ps, u_register_port/req_addr[2]$_DFFE_PP_/QN to u_register_file/ack_rdata[26]$_SDFFE_PN0P_/D
   Startpoint: u_part_ne/ptw_req_vpn[4]$_SDFF_PN0_
   Endpoint: scan_out[7] (output port clocked by clk)
            -9.5   slack (VIOLATED)

The script names the first path that ``find_timing_paths`` returns, which is the worst of the
first path group (the register port's maximum delays, +356.6 ps), not the worst overall. The
failing path ends at ``scan_out[7]``, whose last flop is the boundary register
``ptw_req_vpn[4]`` of ``u_part_ne``, against the 356 ps output budget in ``func`` counted from the
mean over both levels' registers. The name given in run 019 is the register-port path.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off (run 019)
     - top on partition view
     - top on its SDC view
     - flat
   * - setup at SS
     - -3.6 ps
     - -3.6 ps
     - -3.6 ps
     - -9.5 ps (``scan_out[7]``)
   * - hold at SS
     - +9.6 ps
     - +9.4 ps
     - -3.4 ps
     - -21.6 ps (``l2_fill_data[206]``)
   * - hold at FF
     - -1.7 ps
     - -1.7 ps
     - -8.3 ps
     - -11.9 ps (``l2_fill_data[206]``)
   * - setup at FF
     -
     - +132.4 ps
     - +139.7 ps
     - +142.6 ps

Snags for a new user
--------------------

- The build folder had no ``views`` folder, since ``make views`` had not run, so the views had to
  be found under their stage names (``6_final.*``). The README does not list the views' files.
- ``flow/bohorok_tex.sdc`` sources the sign-off installation's ``sdc.tcl`` for
  ``at_mean_arrival``, so it cannot be read without that installation. Without
  ``set ::clock_tree_built 1`` before ``read_sdc``, the port delays count from the clock edge at
  the pin instead of the mean arrival, with no message. The same session then reports -453.7 ps of
  setup and -428.3 ps of hold at SS (-93.3 ps and -266.0 ps at FF). ``SIGNOFF_MODE`` picks the
  mode in the same silent way. The README says neither.
- The SDC view (``6_final.sdc``) is the final stage's working set, not the mode's constraints. It
  has no case analysis on ``scan_en`` and a setup false path from it, it exists for ``func``
  only, and it fixes every port delay to one reference pin,
  ``u_result_collector/shd_res_data[10]$_SDFF_PN0_/CLK``, which is clocked about 13 ps ahead of the
  mean at SS. Its hold figures are therefore 12.8 ps worse at SS and 6.6 ps worse at FF than with
  the mode's constraints. The partition's SDC view still carries the first 533.3 ps budgets.
- ``scripts/flat_timing.tcl`` defaults to ``6_final_slow.spef`` and ``6_final_fast.spef``, which
  no stage writes (``FAIL, missing build/sampler_partition/6_final_slow.spef``). ``make
  flat-timing`` passes ``6_final.spef``, the one extraction that both corners use.
- The kit's Liberty files print several thousand ``Warning 1212`` lines, and the filler and tap
  cells link as black boxes (``Warning 198``). Neither matters for timing.

The scan shift simulation was also run on the copied netlists (``scripts/scan_shift.sh`` with
``PARTITION_NETLIST`` and ``TOP_NETLIST``): the partition's four chains of 1,417 flops shift
inverted, and the top's eight core chains of 3,258 flops (424 spine flops, then two partition
chains) and chain 8 of 90 flops shift true. All pass, and the rewired partition fails, as it must.

Not checked here: the top's own Liberty views, which no session read, the ``shift`` mode, and any
corner but SS and FF. The LEF was only compared with the pin order document (597 pins in the same
order, layers and positions).
