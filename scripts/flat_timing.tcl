proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set mode [setting SIGNOFF_MODE func]
set corner [setting FLAT_CORNER slow]
set verdict "flat_timing $mode $corner"
if {$mode ni {func shift} || $corner ni {slow fast}} {
  puts "$verdict: FAIL, no mode $mode or corner $corner"
  exit 1
}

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
read_sdc $sdc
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

# clk and reg_clk share no period, and their crossings are bounded by maximum delays instead
suppress_msg 1010

# unconstrained and unclocked endpoints, loops and clocks without a source
with_output_to_variable setup_check {
  check_setup -verbose
}
set warnings [regexp -all -inline -line {^Warning: .*$} $setup_check]
foreach line $warnings {
  puts "constraints: [string range $line 9 end]"
  lappend failures [string trimright [string range $line 9 end] .]
}
if {![llength $warnings]} {
  puts "constraints: check_setup is clean"
}

# slack
# setup binds at the slow corner, hold at both
proc figure {value} {
  return [format %.1f $value]
}
proc worst_path {side} {
  set end [lindex [find_timing_paths -path_delay $side -group_path_count 1] 0]
  return "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
}
set hold_whs [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold.txt
if {$corner eq "slow"} {
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.txt
  puts "slack: setup WNS [figure $setup_wns] ps, TNS [figure $setup_tns] ps, [worst_path max]"
  if {$setup_wns < 0} {
    lappend failures "setup WNS [figure $setup_wns] ps"
  }
}
puts "slack: hold WHS [figure $hold_whs] ps, TNS [figure $hold_tns] ps, [worst_path min]"
if {$hold_whs < 0} {
  lappend failures "hold WHS [figure $hold_whs] ps"
}

# spine and partition registers on the core clock
set spine_registers {}
set copy_registers [dict create]
foreach cell [all_registers -clock clk -edge_triggered -cells] {
  set copy [lindex [split [get_full_name $cell] /] 0]
  if {$copy in $copies} {
    dict lappend copy_registers $copy $cell
  } else {
    lappend spine_registers $cell
  }
}
foreach copy $copies {
  if {![dict exists $copy_registers $copy]} {
    puts "$verdict: FAIL, $copy has no register on clk"
    exit 1
  }
}
if {![llength $spine_registers]} {
  puts "$verdict: FAIL, the spine has no register on clk"
  exit 1
}

# paths across the boundary
# worst path from the spine's registers into each copy and back, with the full path in the reports
set sides max
if {$corner eq "fast"} {
  set sides {}
}
lappend sides min
puts "boundary: [llength $spine_registers] spine registers on clk"
foreach copy $copies {
  set registers [dict get $copy_registers $copy]
  foreach {direction from to} [list into $spine_registers $registers out_of $registers $spine_registers] {
    foreach side $sides {
      set check [dict get {max setup min hold} $side]
      set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1]
      if {![llength $ends]} {
        lappend failures "no $check path $direction $copy"
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      puts "boundary: $check [string map {_ { }} $direction] $copy [figure $slack] ps, [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
      report_checks -from $from -to $to -path_delay $side -digits 1 -fields {slew cap fanout} > $reports/boundary_${check}_${direction}_$copy.txt
    }
  }
}

# clock insertion and skew
# late arrivals of the rising edge of clk at the slow corner, with the constraints' derate, at
# every flop and memory clock pin of both levels
if {$corner eq "slow"} {
  set groups [dict create]
  set arrivals {}
  set unclocked {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e20} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set copy [lindex [split [get_full_name $pin] /] 0]
    if {$copy ni $copies} {
      set copy spine
    }
    dict lappend groups $copy $arrival
    lappend arrivals $arrival
  }
  if {[llength $unclocked]} {
    puts "clock: [llength $unclocked] clock pins get no rising edge of clk, first [lindex $unclocked 0]"
    lappend failures "[llength $unclocked] clock pins without a rising edge of clk"
  }
  foreach group [concat spine $copies] {
    if {![dict exists $groups $group]} {
      lappend failures "no clock arrival in $group"
      continue
    }
    set values [lsort -real [dict get $groups $group]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock: %-9s %5d sinks, min %6.1f max %6.1f mean %6.1f ps, skew %5.1f ps" $group [llength $values] \
      [lindex $values 0] [lindex $values end] $mean [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  set arrivals [lsort -real $arrivals]
  set insertion [lindex $arrivals end]
  set skew [expr {$insertion - [lindex $arrivals 0]}]
  puts "clock: insertion [figure $insertion] ps (at most 595), skew [figure $skew] ps (at most 100) over [llength $arrivals] sinks"
  if {$insertion > 595.0} {
    lappend failures "insertion [figure $insertion] ps"
  }
  if {$skew > 100.0} {
    lappend failures "skew [figure $skew] ps"
  }
  report_clock_latency -clock clk -digits 1 > $reports/clock_latency.txt
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "miss: $failure"
  }
  puts "$verdict: FAIL, [llength $failures] [expr {[llength $failures] == 1 ? "miss" : "misses"}]"
  exit 1
}
if {!$parasitics} {
  puts "$verdict: PASS without extracted parasitics, not a sign-off result"
  exit 0
}
puts "$verdict: PASS"
