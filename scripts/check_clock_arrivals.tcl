proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set level [setting CLOCK_LEVEL sampler_partition]
set side [setting CLOCK_SIDE ""]
set reports [setting CLOCK_REPORTS build/clock_arrivals/$level]
set verdict "clock_arrivals $level"
if {$side ne ""} {
  append verdict " $side"
}
proc fail {message} {
  puts "$::verdict: FAIL, $message"
  exit 1
}
if {$level ni {sampler_partition bohorok_tex}} {
  fail "no level $level"
}

# one design's table
# the late arrival of the rising edge of clk at SS, in func mode on the extracted parasitics, at
# every register clock pin and every macro clock pin (memories, and the partitions at the top)
if {$side ne ""} {
  set prefix CLOCK_[string toupper $side]
  set netlist [setting ${prefix}_NETLIST ""]
  set spef [setting ${prefix}_SPEF ""]
  set sdc [setting CLOCK_SDC flow/$level.sdc]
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
  if {$level eq "sampler_partition"} {
    set memories {fakeram_256x64 fakeram7_256x32 fakeram_32x46}
    set macros {fakeram*}
  } else {
    set memories {fakeram_256x128}
    set macros {fakeram* sampler_partition}
  }
  foreach memory $memories {
    lappend libraries $platform/lib/NLDM/$memory.lib
  }
  set names [list ${prefix}_NETLIST ${prefix}_SPEF]
  if {$level eq "bohorok_tex"} {
    set partition_view [setting ${prefix}_PARTITION_LIB ""]
    lappend libraries $partition_view
    lappend names ${prefix}_PARTITION_LIB
  }
  foreach name $names {
    if {[setting $name ""] eq ""} {
      fail "no $name given"
    }
  }
  foreach file [concat $libraries [list $netlist $spef $sdc]] {
    if {![file readable $file]} {
      fail "missing $file"
    }
  }
  puts "$verdict: netlist [file normalize $netlist]"
  puts "$verdict: parasitics [file normalize $spef]"
  if {$level eq "bohorok_tex"} {
    puts "$verdict: partition view [file normalize $partition_view]"
  }

  suppress_msg 1212
  foreach file $libraries {
    read_liberty $file
  }
  # arrivals are written and bounded in ps
  if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
    fail "the session's time unit is not 1 ps"
  }
  read_verilog $netlist
  if {![link_design $level]} {
    fail "$level does not link"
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

  # sinks
  set sinks [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach pattern $macros {
    foreach cell [get_cells -quiet -filter "ref_name =~ $pattern"] {
      set found 0
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
          dict set sinks [get_full_name $pin] $pin
          incr found
        }
      }
      if {!$found} {
        fail "macro [get_full_name $cell] has no clock pin reached by a clock"
      }
    }
  }
  if {![dict size $sinks]} {
    fail "no clock sink of clk"
  }

  # arrivals
  set unclocked {}
  set lines {}
  dict for {name pin} $sinks {
    set clocks {}
    foreach reaching [get_property $pin clocks] {
      lappend clocks [get_name $reaching]
    }
    set arrival [get_property $pin arrival_max_rise]
    if {"clk" ni $clocks || ![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend unclocked $name
      continue
    }
    lappend lines [format "%.3f %s" $arrival $name]
  }
  if {[llength $unclocked]} {
    fail "clk does not reach [llength $unclocked] of [dict size $sinks] sinks, first [lindex $unclocked 0]"
  }
  set channel [open $reports/$side.txt w]
  puts $channel [join [lsort -index 1 $lines] \n]
  close $channel
  puts "$verdict: [dict size $sinks] sinks written to $reports/$side.txt"
  exit 0
}

# start and end in sessions of their own, since their netlists share every module name
set bound [setting CLOCK_BOUND 2.0]
if {![string is double -strict $bound] || $bound < 0} {
  fail "the bound $bound is not a time in ps"
}
file mkdir $reports
set threads [setting CLOCK_THREADS 2]
set script [file normalize [info script]]
set sessions {}
foreach side {start end} {
  file delete -force $reports/$side.txt
  set ::env(CLOCK_SIDE) $side
  set command [list [info nameofexecutable] -no_init -no_splash -exit -threads $threads $script]
  lappend sessions $side [open "|$command >& [list $reports/$side.log]" w]
}
unset ::env(CLOCK_SIDE)
set failed {}
foreach {side channel} $sessions {
  set status [catch {close $channel}]
  set file [open $reports/$side.log]
  set log [read $file]
  close $file
  foreach line [regexp -all -inline -line "^$verdict $side: .*$" $log] {
    puts $line
  }
  if {$status || ![file exists $reports/$side.txt] || ![regexp -line "^$verdict $side: \\d+ sinks written" $log]} {
    lappend failed $side
    foreach line [regexp -all -inline -line {^Error.*$} $log] {
      puts "$verdict $side: $line"
    }
  }
}
if {[llength $failed]} {
  fail "the [join $failed { and }] [expr {[llength $failed] == 1 ? "session" : "sessions"}] gave no table, see $reports"
}

# both tables
proc table {name} {
  set file [open $name]
  set lines [split [string trim [read $file]] \n]
  close $file
  set arrivals [dict create]
  foreach line $lines {
    if {![regexp {^(-?[0-9]+\.[0-9]+) (\S+)$} $line -> arrival name]} {
      fail "$name has a line that is not understood: $line"
    }
    dict set arrivals $name $arrival
  }
  return $arrivals
}
set start [table $reports/start.txt]
set end [table $reports/end.txt]
if {![dict size $start] || ![dict size $end]} {
  fail "a table holds no sink"
}

# sink by sink
# a sink may be missing from the end only where its instance is listed as removed. a listed name
# matches with or without the netlist's escapes, and * and ? are wildcards.
set removed [regexp -all -inline {\S+} [string map {\\ {}} [setting CLOCK_REMOVED ""]]]
proc listed {name} {
  set instance [string map {\\ {}} [string range $name 0 [expr {[string last / $name] - 1}]]]
  foreach entry $::removed {
    if {[string match [string map {[ \\[ ] \\]} $entry] $instance]} {
      return 1
    }
  }
  return 0
}
set rows {}
set largest -1.0
set worst ""
set over 0
set missing 0
set gone 0
dict for {name arrival} $start {
  if {![dict exists $end $name]} {
    if {[listed $name]} {
      lappend rows [list $name $arrival - - removed]
      incr gone
    } else {
      lappend rows [list $name $arrival - - "missing in end"]
      incr missing
    }
    continue
  }
  set later [dict get $end $name]
  set difference [expr {$later - $arrival}]
  set status ""
  if {abs($difference) > $bound} {
    set status "over $bound ps"
    incr over
  }
  if {abs($difference) > $largest} {
    set largest [expr {abs($difference)}]
    set worst $name
  }
  lappend rows [list $name $arrival $later [format %+.3f $difference] $status]
}
dict for {name arrival} $end {
  if {![dict exists $start $name]} {
    lappend rows [list $name - $arrival - "missing in start"]
    incr missing
  }
}

# full table, missing sinks and then the largest differences first
proc order {a b} {
  foreach row [list $a $b] name {x y} {
    set $name [expr {[lindex $row 3] eq "-" ? 1e9 : abs([lindex $row 3])}]
  }
  if {$x != $y} {
    return [expr {$x < $y ? 1 : -1}]
  }
  return [string compare [lindex $a 0] [lindex $b 0]]
}
set rows [lsort -command order $rows]
set channel [open $reports/arrivals.txt w]
puts $channel [format "%-60s %10s %10s %10s" sink "start ps" "end ps" "difference"]
foreach row $rows {
  puts $channel [string trimright [format "%-60s %10s %10s %10s  %s" {*}$row]]
}
close $channel

# verdict
set count [dict size $start]
if {$worst eq ""} {
  set largest_text "no sink in both"
} else {
  set largest_text [format "largest difference %.3f ps at %s" $largest $worst]
}
if {$over || $missing} {
  set shown 0
  foreach row $rows {
    lassign $row name arrival later difference status
    if {$status in {"" removed} || [incr shown] > 10} continue
    puts "$verdict: $name $status, start $arrival ps, end $later ps"
  }
  puts "$verdict: FAIL, $over of $count sinks moved by more than $bound ps and $missing missing on one side, $largest_text, table $reports/arrivals.txt"
  exit 1
}
set removed_text [expr {$gone ? ", $gone removed as listed" : ""}]
puts "$verdict: pass, $count sinks$removed_text, $largest_text, bound $bound ps, table $reports/arrivals.txt"
