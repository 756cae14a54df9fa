Run 035: power baseline of release 1.0.1 by group, cell kind and unit
=====================================================================

No flow or sign-off ran for this record. ``scripts/power_table.py`` read run 033's build and
summed sign-off's power at the workload (TT, ``clk`` at 0.8889 ns) at both levels, by sign-off's
own groups, by cell kind and by unit. It takes the build folder as its argument and ran in 6 s::

    scripts/power_table.py <run 033's build folder>
    ...
    power_table: PASS

With ``--markdown`` it prints the same tables in Markdown for the README. Run on release 1.1's
build, the same command gives the figures after the SRAM clock gating, row for row.

Inputs and rules
----------------

Sign-off's power session writes one row per leaf instance (``power/instances.tsv``) with the power
that it computed from Liberty and the workload's activity. Two parts of sign-off's total are not in
those rows: the stated macro power of the limits (``macro_mw``), and at the top the four partition
copies, whose rows read 0 and which sign-off counts at the partition's own 34.62 mW. The script
adds both, so that every sum can be held to sign-off's figures. It reads the final and synthesized
netlists of each level, the power session's macro views and activity, and the limits files of the
checkout.

The cell kinds are these:

- clock buffers and inverters, traced from the clock ports of the power session's constraints
  through buffers, inverters and clock gates. At the partition these are the 974 cells named
  ``clkbuf``, ``clkload`` or ``delaybuf``. The top's 838 include two repair buffers (``wire2858``,
  ``wire2859``) on a clock net.
- clock gates, the ``ICG`` cells.
- flops, the ``SDFH`` scan flops. The design has no latch.
- hold cells, the instances that repair names ``holdN``, 4,124 at the partition (4,123 ``HB4xp67``
  and one ``BUFx2``) and 2,163 at the top. Every ``HB`` cell carries such a name.
- repair buffers, named ``input``, ``output``, ``wire``, ``load_slew``, ``max_length`` and
  ``rebuffer``.
- other logic, and the fill, tap and tie cells, which draw nothing.

The kinds reproduce sign-off's groups. Clock buffers and gates give its clock figure (2.481 and
1.710 mW), the flops its sequential figure, and hold cells, repair buffers and other logic its
combinational figure.

The final netlist keeps the synthesized hierarchy in its instance names
(``u_texel_cache/g_bank[0].u_queue/...``), so a cell goes to the first module of its name, checked
against the module instances of the synthesized netlist. Modules below a unit that are not wrappers
(clock gate, SRAM, synchronizer) get rows of their own. Cells in the level's own scope, yosys-named
(``_1234_``) or named after a register, are all found in the top module of the synthesized netlist
and make the row of the level's own logic, which at the partition is the boundary registers, the
lookup buffer and the sweep. A clock buffer goes to the unit of its nearest clock gate. Repair and
hold cells without a scope in their names are placed by their nets, with the one owner of all their
loads or else the owner of their driver. This placed 4,604 cells (0.212 mW) at the partition and
4,594 (2.390 mW) at the top. At the top most of these are the input and wire buffers of the fill
and lookup buses, from the ports into the fill return and the request input and on to the four
copies, which go to those two units (1.208 and 1.033 mW).

What no unit takes is the clock tree ahead of every gate, 1.996 mW (5.8%) at the partition and
1.001 mW (0.7%) at the top, mostly the leaf buffers of the register tree. So are 87 and 84 buffers
whose loads lie in several units, which are the scan enable's buffers and at the top also the scan
chains' wiring between the ports and the copies. They draw less than 0.001 mW in the workload. The
partition's own logic (1.344 mW, 3.9%) is in no submodule but is the partition's own RTL.

Partition
---------

Sign-off's figures:

======================  ======  ======
figure                      mW   share
======================  ======  ======
power_mw                34.617  100.0%
internal_power_mw       23.535   68.0%
switching_power_mw       2.804    8.1%
leakage_power_mw         0.877    2.5%
clock_power_mw           2.481    7.2%
sequential_power_mw      3.679   10.6%
combinational_power_mw   1.967    5.7%
macro_power_mw          26.489   76.5%
pad_power_mw             0.000    0.0%
======================  ======  ======

By cell kind. The SRAM rows are estimates, since they rest on the kit's SRAM views and the stated
macro power:

===========================  ======  ======  =====
kind                          cells      mW  share
===========================  ======  ======  =====
SRAMs, internal power             6  18.201  52.6%
SRAMs, switching power                0.115   0.3%
SRAMs, leakage                        0.773   2.2%
SRAMs, stated macro power         6   7.400  21.4%
clock buffers and inverters     974   2.442   7.1%
clock gates (ICG)                59   0.039   0.1%
flops and latches              5668   3.679  10.6%
hold cells                     4124   0.065   0.2%
repair buffers                  857   0.162   0.5%
other logic                   19404   1.740   5.0%
fill, taps and ties          169387   0.000   0.0%
sum                                  34.617
===========================  ======  ======  =====

By unit. ``by nets`` is the part placed by nets and is included in the total:

==================================================  =====  =======  ========  ========  =====  ==========
unit                                                cells  SRAM mW  other mW  total mW  share  by nets mW
==================================================  =====  =======  ========  ========  =====  ==========
u_depth_filter                                       6072    0.000     1.273     1.273   3.7%       0.011
u_depth_filter/u_compare (fp32_compare)               324    0.000     0.075     0.075   0.2%       0.000
u_page_translator                                    2450    3.156     0.552     3.708  10.7%       0.004
u_regroup                                            4926    0.000     1.105     1.105   3.2%       0.007
u_tap_expander                                       1829    0.000     0.388     0.388   1.1%       0.003
u_tap_expander/u_convert_u (fp32_to_fixed)            383    0.000     0.018     0.018   0.1%       0.000
u_tap_expander/u_convert_v (fp32_to_fixed)            383    0.000     0.016     0.016   0.0%       0.000
u_texel_cache                                        4708   15.934     1.225    17.159  49.6%       0.003
u_texel_cache/g_bank[*].u_queue (fill_beat_queue)    4861    0.000     0.132     0.132   0.4%       0.008
sampler_partition own logic                          4915    0.000     1.344     1.344   3.9%       0.177
clock tree ahead of the gates                         155    0.000     1.996     1.996   5.8%       0.000
not attributable: buffers on nets of several units     87    0.000     0.000     0.000   0.0%       0.000
stated macro power (limits)                                  7.400     0.000     7.400  21.4%       0.000
==================================================  =====  =======  ========  ========  =====  ==========

SRAM power at the partition
---------------------------

The six macros draw 26.489 mW, which is sign-off's macro figure (estimate):

======================================  ===============  =========  ==========  =========  =======  ======  ========
instance                                cell             clock pin  other pins  switching  leakage  stated  total mW
======================================  ===============  =========  ==========  =========  =======  ======  ========
u_page_translator/u_table/u_macro       fakeram7_256x32      3.026       0.000      0.000    0.129   1.000     4.156
u_texel_cache/g_bank[0].u_bank/u_macro  fakeram_256x64       3.026       0.010      0.007    0.129   1.500     4.671
u_texel_cache/g_bank[1].u_bank/u_macro  fakeram_256x64       3.026       0.010      0.033    0.129   1.500     4.698
u_texel_cache/g_bank[2].u_bank/u_macro  fakeram_256x64       3.026       0.010      0.008    0.129   1.500     4.672
u_texel_cache/g_bank[3].u_bank/u_macro  fakeram_256x64       3.026       0.010      0.044    0.129   1.500     4.709
u_texel_cache/u_tags/u_macro            fakeram_32x46        3.026       0.006      0.022    0.129   0.400     3.583
sum                                                         18.155       0.046      0.115    0.773   7.400    26.489
======================================  ===============  =========  ==========  =========  =======  ======  ========

Each macro's view charges 1.345 pJ at its clock pin on every rising and every falling edge,
whatever ``ce_in`` does, and the workload toggles every macro clock pin at 2.2497e9 transitions a
second, so a macro's clock pin takes 3.026 mW and the six take 18.155 mW. The stated macro power
adds 7.400 mW and the views' leakage 0.773 mW (0.129 mW a macro). The other pins give the last
0.161 mW, which is 0.046 mW of internal power on the address, data and enable pins and 0.115 mW
switching the macros' output nets.

Top
---

Sign-off's figures:

======================  =======  ======
figure                       mW   share
======================  =======  ======
power_mw                150.478  100.0%
internal_power_mw         6.448    4.3%
switching_power_mw        2.857    1.9%
leakage_power_mw          0.205    0.1%
clock_power_mw            1.710    1.1%
sequential_power_mw       1.408    0.9%
combinational_power_mw    3.238    2.2%
macro_power_mw          144.122   95.8%
pad_power_mw              0.000    0.0%
======================  =======  ======

By cell kind:

=============================  ======  =======  =====
kind                            cells       mW  share
=============================  ======  =======  =====
SRAMs, internal power               1    3.026   2.0%
SRAMs, switching power                   0.000   0.0%
SRAMs, leakage                           0.129   0.1%
SRAMs, stated macro power           1    2.500   1.7%
hardened partitions, own runs       4  138.467  92.0%
clock buffers and inverters       838    1.695   1.1%
clock gates (ICG)                  21    0.015   0.0%
flops and latches                3482    1.408   0.9%
hold cells                       2163    0.088   0.1%
repair buffers                   3022    2.387   1.6%
other logic                     11975    0.764   0.5%
fill, taps and ties            522801    0.000   0.0%
sum                                    150.478
=============================  ======  =======  =====

By unit. Each copy counts at the partition's own figure, split into its SRAM part (the partition's
macro figure) and the rest:

==================================================  =====  =======  ========  ========  =====  ==========
unit                                                cells  SRAM mW  other mW  total mW  share  by nets mW
==================================================  =====  =======  ========  ========  =====  ==========
u_fill_return                                        8028    0.000     1.500     1.500   1.0%       1.208
u_l2_miss_arbiter                                    2242    0.000     0.076     0.076   0.1%       0.003
u_l2_pagetable_cache                                 2466    3.155     0.201     3.356   2.2%       0.001
u_part_ne                                               1   26.489     8.127    34.617  23.0%       0.000
u_part_nw                                               1   26.489     8.127    34.617  23.0%       0.000
u_part_se                                               1   26.489     8.127    34.617  23.0%       0.000
u_part_sw                                               1   26.489     8.127    34.617  23.0%       0.000
u_register_file                                      2900    0.000     0.830     0.830   0.6%       0.001
u_register_port                                       628    0.000     0.011     0.011   0.0%       0.000
u_request_input                                      1382    0.000     1.629     1.629   1.1%       1.033
u_result_collector                                   3628    0.000     1.102     1.102   0.7%       0.143
bohorok_tex own logic                                  23    0.000     0.006     0.006   0.0%       0.000
clock tree ahead of the gates                         122    0.000     1.001     1.001   0.7%       0.000
not attributable: buffers on nets of several units     84    0.000     0.000     0.000   0.0%       0.000
stated macro power (limits)                                  2.500     0.000     2.500   1.7%       0.000
==================================================  =====  =======  ========  ========  =====  ==========

The second-level page-table SRAM, by the same parts (estimate):

===================================  ===============  =========  ==========  =========  =======  ======  ========
instance                             cell             clock pin  other pins  switching  leakage  stated  total mW
===================================  ===============  =========  ==========  =========  =======  ======  ========
u_l2_pagetable_cache/u_sram/u_macro  fakeram_256x128      3.026       0.000      0.000    0.129   2.500     5.655
sum                                                       3.026       0.000      0.000    0.129   2.500     5.655
===================================  ===============  =========  ==========  =========  =======  ======  ========

Both levels
-----------

=============================  ====================  ======  ==============  ======
power by kind                  sampler_partition mW   share  bohorok_tex mW   share
=============================  ====================  ======  ==============  ======
SRAMs, internal power                        18.201   52.6%           3.026    2.0%
SRAMs, switching power                        0.115    0.3%           0.000    0.0%
SRAMs, leakage                                0.773    2.2%           0.129    0.1%
SRAMs, stated macro power                     7.400   21.4%           2.500    1.7%
hardened partitions, own runs                 0.000    0.0%         138.467   92.0%
clock buffers and inverters                   2.442    7.1%           1.695    1.1%
clock gates (ICG)                             0.039    0.1%           0.015    0.0%
flops and latches                             3.679   10.6%           1.408    0.9%
hold cells                                    0.065    0.2%           0.088    0.1%
repair buffers                                0.162    0.5%           2.387    1.6%
other logic                                   1.740    5.0%           0.764    0.5%
total                                        34.617  100.0%         150.478  100.0%
=============================  ====================  ======  ==============  ======

Checks
------

At each level the sums by kind and by unit, and the instance rows plus the stated macro power
plus the copies, must equal sign-off's total power within 0.1%, and the instance rows' internal,
switching and leakage power and the SRAM sum must equal sign-off's figures. All of them did::

    check sampler_partition: instances 27.2167 + stated 7.4000 + hardened 0.0000 = 34.6167 mW
    check sampler_partition internal: 23.5352 against sign-off 23.5352 mW (+0.0000%) PASS
    check sampler_partition switching: 2.8043 against sign-off 2.8043 mW (+0.0000%) PASS
    check sampler_partition leakage: 0.8772 against sign-off 0.8772 mW (+0.0000%) PASS
    check sampler_partition macro: 26.4894 against sign-off 26.4894 mW (+0.0000%) PASS
    check sampler_partition by kind: 34.6167 against sign-off 34.6167 mW (+0.0000%) PASS
    check sampler_partition by unit: 34.6167 against sign-off 34.6167 mW (+0.0000%) PASS
    check sampler_partition total: 34.6167 against sign-off 34.6167 mW (+0.0000%) PASS
    check bohorok_tex: instances 9.5107 + stated 2.5000 + hardened 138.4668 = 150.4775 mW
    check bohorok_tex internal: 6.4482 against sign-off 6.4482 mW (+0.0000%) PASS
    check bohorok_tex switching: 2.8573 against sign-off 2.8573 mW (+0.0000%) PASS
    check bohorok_tex leakage: 0.2052 against sign-off 0.2052 mW (+0.0000%) PASS
    check bohorok_tex macro: 144.1217 against sign-off 144.1217 mW (+0.0000%) PASS
    check bohorok_tex by kind: 150.4775 against sign-off 150.4775 mW (+0.0000%) PASS
    check bohorok_tex by unit: 150.4775 against sign-off 150.4775 mW (+0.0000%) PASS
    check bohorok_tex total: 150.4775 against sign-off 150.4775 mW (+0.0000%) PASS

The script also stops with a non-zero exit on a missing file, a figure missing from a report, a
line that it cannot parse, or instance rows that differ from the final netlist's instances. Four
bad copies in ``/tmp`` were given to it, and each run exited with 1::

    power_table: FAIL, /tmp/power_table/instances_cut.tsv line 50495 is cut short
    power_table: FAIL, /tmp/power_table/instances_lines.tsv and the netlist differ in 50480 instances, first FILLER_492_1024
    power_table: FAIL, /tmp/power_table/report_missing.json lacks clock_power_mw
    check sampler_partition total: 35.6167 against sign-off 34.6167 mW (+2.8888%) FAIL

The first is the partition's ``instances.tsv`` cut at 5,000,000 bytes, the second the same cut at
150,000 lines, and the third the top's report without ``clock_power_mw``. The last is the
partition's ``instances.tsv`` with 1 mW added to the internal power and total of the tag SRAM, and
there the internal, macro, kind, unit and total checks failed.

Not run
-------

No flow, ``make`` target or sign-off ran. Glitch power is left out, as in sign-off. The split of
each SRAM's internal power into clock pin and other pins rests on the views' clock-pin energy,
which is the same at every slew. At the top each copy counts at the partition's own run, not at
the activity of its own place in the unit.
