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

# both levels linked, parasitics read and constraints set
set failures {}
source [file join [file dirname [info script]] flat_link.tcl]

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
  set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  return "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
}
set hold_whs [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/hold.txt
if {$corner eq "slow"} {
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.txt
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
