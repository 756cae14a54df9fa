# inputs
# a parasitics file given as none is left out, for a run on a database that has not been extracted yet
set partition_netlist [setting FLAT_PARTITION_NETLIST build/sampler_partition/6_final.v]
set top_netlist [setting FLAT_TOP_NETLIST build/bohorok_tex/6_final.v]
set partition_spef [setting FLAT_PARTITION_SPEF build/sampler_partition/6_final_$corner.spef]
set top_spef [setting FLAT_TOP_SPEF build/bohorok_tex/6_final_$corner.spef]
set sdc [setting FLAT_SDC flow/bohorok_tex.sdc]
set reports [setting FLAT_REPORTS build/flat_timing/$mode/$corner]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set missing {}
foreach file [list $partition_netlist $top_netlist $sdc $partition_spef $top_spef] {
  if {$file ne "none" && ![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "$verdict: FAIL, missing [join $missing {, }]"
  exit 1
}
file mkdir $reports
puts "flat_timing: $mode mode at the $corner corner"
puts "flat_timing: netlists $partition_netlist and $top_netlist"
puts "flat_timing: parasitics $partition_spef for each copy, $top_spef for the top"

# libraries of the corner
# the memories have a typical view only, which serves both corners
suppress_msg 1212
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach memory {fakeram_256x64 fakeram7_256x32 fakeram_32x46 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# both levels linked
# taps, fill and decap have no timing view and are linked as empty boxes. any other missing cell fails.
read_verilog $partition_netlist
read_verilog $top_netlist
set ::linked 0
set ::link_error ""
with_output_to_variable link_log {
  catch {set ::linked [link_design bohorok_tex]} ::link_error
}
puts -nonewline $link_log
set failures {}
foreach {line module} [regexp -all -inline {module (\S+) not found} $link_log] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    lappend failures "the netlists do not define $module"
  }
}
if {$::linked != 1} {
  puts "$verdict: FAIL, bohorok_tex does not link. $::link_error"
  exit 1
}
set copies {u_part_sw u_part_nw u_part_se u_part_ne}
foreach copy $copies {
  set cell [get_cells -quiet $copy]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    puts "$verdict: FAIL, $copy is not linked to the partition's netlist"
    exit 1
  }
}

# parasitics
# the top's file is read first, so that each copy's file joins its nets to the top's at the
# partition's ports. read the other way round, the top's file replaces the partition's part of
# every net that crosses the boundary.
set parasitics 1
foreach {file scopes} [list $top_spef {{}} $partition_spef $copies] {
  if {$file eq "none"} {
    set parasitics 0
    continue
  }
  foreach scope $scopes {
    set options [expr {$scope eq "" ? {} : [list -path $scope]}]
    if {[catch {read_spef {*}$options $file} message]} {
      puts "$verdict: FAIL, $file is not read. $message"
      exit 1
    }
  }
}

# annotation
# a driver whose net has no load (the tree's dummy loads, unused memory outputs) has nothing to annotate
if {$parasitics} {
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
    lappend failures "the parasitics annotation report was not understood"
  } else {
    set unloaded 0
    set bare {}
    foreach name [split [string trim $listed] \n] {
      set name [string trim $name]
      if {$name eq ""} continue
      set pin [get_pins -quiet $name]
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $pin]} {
        lappend bare $name
      } elseif {$net in {{} NULL} || [llength [get_pins -quiet -of_objects $net]] < 2} {
        incr unloaded
      } else {
        lappend bare [get_full_name $pin]
      }
    }
    puts "parasitics: $count drivers without parasitics, $unloaded of them unloaded, and $partial partly annotated"
    if {[llength $bare]} {
      lappend failures "[llength $bare] loaded drivers have no parasitics, first [lindex $bare 0]"
    }
    if {$partial} {
      lappend failures "$partial drivers are partly annotated"
    }
  }
}

# constraints
# the top's constraints derate only the spine's memory, so the partition's memories, which have a
# typical view only as well, get the same 10% derate here
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1

# port reference
# sign-off times the top's ports from the mean clock arrival at the spine's own registers, since
# it leaves every macro out, the partitions and the memory among them. linked flat, the
# partitions' registers are ordinary cells, so the constraints are read from a run-time copy in
# which that mean is taken over the spine's registers alone.
proc spine_mean_arrival {clock} {
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] in $::copies} continue
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || $late < -1e20} continue
    lappend arrivals [list [expr {($late + $early) / 2.0}] $pin]
  }
  if {![llength $arrivals]} {
    error "no spine register on $clock"
  }
  set sum 0.0
  foreach item $arrivals {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set best ""
  foreach item $arrivals {
    set off [expr {abs([lindex $item 0] - $mean)}]
    if {$best eq "" || $off < $best_off} {
      set best [lindex $item 1]
      set best_off $off
    }
  }
  puts "constraints: $clock ports count from [get_full_name $best], [format %.1f $best_off] ps from the spine's mean of [format %.1f $mean] ps"
  return [list -clock $clock -reference_pin $best]
}
set text [read [open $sdc]]
set count [regsub -all {\[at_mean_arrival } $text {[spine_mean_arrival } text]
if {!$count} {
  puts "$verdict: FAIL, $sdc has no at_mean_arrival to replace"
  exit 1
}
set copy [open $reports/constraints.sdc w]
puts -nonewline $copy $text
close $copy
read_sdc $reports/constraints.sdc
set_propagated_clock [all_clocks]

# shift mode holds scan_en at 1, and a clock gate whose SE is held at 1 passes no rising edge in
# this timer. scan_en is left free instead, so that every gated register is timed in shift, with
# the functional paths as well at the shift period.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set partition_memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $partition_memories
set_timing_derate -late 1.10 -cell_delay $partition_memories

