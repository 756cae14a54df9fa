proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set verdict clock_budget
proc fail {message} {
  puts "$::verdict: FAIL, $message"
  exit 1
}

# budget
# the late insertion from the partition's clock pin, at SS with the 5% derate, to every flop and
# memory clock pin
set lowest [setting CLOCK_BUDGET_MIN 240.0]
set highest [setting CLOCK_BUDGET_MAX 300.0]
set spread_limit [setting CLOCK_BUDGET_SPREAD 60.0]
foreach bound [list $lowest $highest $spread_limit] {
  if {![string is double -strict $bound] || $bound < 0} {
    fail "the bound $bound is not a time in ps"
  }
}
set memory_count 6

# inputs
set netlist [setting CLOCK_BUDGET_NETLIST build/sampler_partition/6_final.v]
set spef [setting CLOCK_BUDGET_SPEF build/sampler_partition/6_final.spef]
set sdc [setting CLOCK_BUDGET_SDC flow/sampler_partition.sdc]
set reports [setting CLOCK_BUDGET_REPORTS build/clock_budget]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# the memories have a typical view only, which serves every corner
foreach memory {fakeram_256x64 fakeram7_256x32 fakeram_32x46} {
  lappend libraries $platform/lib/NLDM/$memory.lib
}
foreach file [concat $libraries [list $netlist $spef $sdc]] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
file mkdir $reports
puts "$verdict: netlist [file normalize $netlist]"
puts "$verdict: parasitics [file normalize $spef]"

suppress_msg 1212
foreach file $libraries {
  read_liberty $file
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  fail "the session's time unit is not 1 ps"
}
read_verilog $netlist
if {![link_design sampler_partition]} {
  fail "sampler_partition does not link"
}

# parasitics, then the constraints, as sign-off reads them
# a driver whose net has no load (the tree's dummy loads, unused memory outputs) has nothing to
# annotate
if {[catch {read_spef $spef} message]} {
  fail "$spef is not read. $message"
}
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
  fail "the parasitics annotation report was not understood"
}
set bare {}
foreach name [split [string trim $listed] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare] || $partial} {
  fail "parasitics are missing on [llength $bare] loaded drivers and partial on $partial, first [lindex $bare 0]"
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc
set clock [get_clocks -quiet clk]
if {![llength $clock] || ![llength [get_property $clock sources]]} {
  fail "$sdc defines no clock clk on a port"
}
set_propagated_clock [all_clocks]

# expected sinks, counted from the netlist
# a cell of the sequential libraries other than a clock gate is a flop
set flops 0
set memories 0
foreach cell [get_cells -hierarchical *] {
  set library_cell [get_lib_cells -quiet -of_objects $cell]
  if {$library_cell in {{} NULL}} continue
  if {[string match fakeram* [get_property $cell ref_name]]} {
    incr memories
  } elseif {[string match *_SEQ_*/* [get_full_name $library_cell]] && ![get_property $cell is_clock_gate]} {
    incr flops
  }
}
puts "$verdict: the netlist holds $flops flops and $memories memories"
if {$memories != $memory_count} {
  fail "the netlist holds $memories memories, not $memory_count"
}

# clock gate above a sink
# the tree is walked up through buffers and inverters until a clock gate or the clock port
set gate_of_net [dict create]
proc gate_above {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return ?
  }
  set name [get_full_name $net]
  if {[dict exists $::gate_of_net $name]} {
    return [dict get $::gate_of_net $name]
  }
  set gate ?
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_clock_gate]} {
      set gate [get_full_name $cell]
    } else {
      set library_cell [get_lib_cells -quiet -of_objects $cell]
      if {$library_cell ni {{} NULL} && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
        set gate [gate_above [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
      }
    }
  }
  if {$gate eq "?" && [llength [get_ports -quiet -of_objects $net]]} {
    set gate -
  }
  dict set ::gate_of_net $name $gate
  return $gate
}

# arrivals
set rows {}
set unclocked {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set kind [expr {[string match fakeram* [get_property $cell ref_name]] ? "sram" : "flop"}]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    lappend unclocked $name
    continue
  }
  set gate [gate_above $pin]
  lappend rows [list $arrival $kind $gate $name]
}
if {[llength $unclocked]} {
  fail "clk does not reach [llength $unclocked] sinks, first [lindex $unclocked 0]"
}
if {![llength $rows]} {
  fail "no clock sink of clk"
}
set counted [dict create flop 0 sram 0]
foreach row $rows {
  dict incr counted [lindex $row 1]
}
puts "$verdict: late rise arrival of clk at SS in func, with the derates of $sdc, at [dict get $counted flop] flop and [dict get $counted sram] memory clock pins"
if {[dict get $counted flop] != $flops || [dict get $counted sram] != $memories} {
  fail "[dict get $counted flop] flop and [dict get $counted sram] memory clock pins are timed, but the netlist holds $flops flops and $memories memories"
}

# full table, latest first
proc describe {row} {
  lassign $row arrival kind gate name
  set behind [expr {$gate eq "-" ? "ungated" : $gate eq "?" ? "source unknown" : "behind $gate"}]
  return [format "%8.1f ps  %-4s  %s, %s" $arrival $kind $name $behind]
}
set rows [lsort -real -decreasing -index 0 $rows]
set channel [open $reports/sinks.txt w]
foreach row $rows {
  puts $channel [describe $row]
}
close $channel
set unknown [llength [lsearch -all -exact -index 2 $rows ?]]
if {$unknown} {
  puts "$verdict: $unknown sinks are fed from something other than a buffer, inverter, clock gate or the clock pin"
}

# figures by kind
# the rows are sorted latest first, so a kind's first and last rows are its extremes
foreach {label selection} {
  "flop" {flop}
  "ungated flop" {flop -}
  "gated flop" {flop gated}
  "memory" {sram}
  "every sink" {}
} {
  set chosen {}
  foreach row $rows {
    lassign $row arrival kind gate
    if {[llength $selection] && [lindex $selection 0] ne $kind} continue
    if {[lindex $selection 1] eq "-" && $gate ne "-"} continue
    if {[lindex $selection 1] eq "gated" && $gate in {- ?}} continue
    lappend chosen $row
  }
  if {![llength $chosen]} {
    puts "$verdict: $label: none"
    continue
  }
  set values [lmap row $chosen {lindex $row 0}]
  set high [lindex $chosen 0]
  set low [lindex $chosen end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%s: %-12s %5d sinks, %.1f to %.1f ps, mean %.1f ps, spread %.1f ps, earliest %s, latest %s" \
    $verdict $label [llength $values] [lindex $low 0] [lindex $high 0] $mean [expr {[lindex $high 0] - [lindex $low 0]}] \
    [lindex $low 3] [lindex $high 3]]
}
foreach row [lrange $rows 0 9] {
  puts "$verdict: latest [describe $row]"
}
foreach row [lreverse [lrange $rows end-9 end]] {
  puts "$verdict: earliest [describe $row]"
}

# verdict
set latest [lindex $rows 0]
set earliest [lindex $rows end]
set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set misses {}
set late_count 0
set early_count 0
foreach row $rows {
  set arrival [lindex $row 0]
  if {$arrival > $highest} {
    incr late_count
  }
  if {$arrival < $lowest} {
    incr early_count
  }
}
if {$late_count} {
  lappend misses "$late_count sinks after $highest ps, latest [format %.1f [lindex $latest 0]] ps at [lindex $latest 3]"
}
if {$early_count} {
  lappend misses "$early_count sinks before $lowest ps, earliest [format %.1f [lindex $earliest 0]] ps at [lindex $earliest 3]"
}
if {$spread > $spread_limit} {
  lappend misses [format "spread %.1f ps over %s ps, from %s to %s" $spread $spread_limit [lindex $earliest 3] [lindex $latest 3]]
}
set summary [format "%d sinks at %.1f to %.1f ps, spread %.1f ps, budget %s to %s ps within %s ps, table %s" \
  [llength $rows] [lindex $earliest 0] [lindex $latest 0] $spread $lowest $highest $spread_limit $reports/sinks.txt]
if {[llength $misses]} {
  puts "$verdict: FAIL, [join $misses {, and }]. $summary"
  exit 1
}
puts "$verdict: PASS, $summary"
