proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set mode func
set corner slow
set verdict "port_budgets"
proc fail {message} {
  puts "$::verdict: FAIL, $message"
  exit 1
}

# committed budgets
# the func budgets and the pins that each one constrains are read from the partition's
# constraints, as its sign-off reads them
set budget_sdc [setting BUDGET_SDC flow/sampler_partition.sdc]
if {![file readable $budget_sdc]} {
  fail "missing $budget_sdc"
}
set channel [open $budget_sdc]
set text [read $channel]
close $channel
if {![regexp {if \{\$mode eq "func"\} \{\s*set budgets \{([^{}]*)\}} $text -> listed]} {
  fail "$budget_sdc sets no func budgets"
}
if {[catch {dict size $listed}]} {
  fail "the func budgets of $budget_sdc are not pairs of name and figure: $listed"
}
set budgets [dict create]
dict for {name figure} $listed {
  if {![string is double -strict $figure] || $figure <= 0} {
    fail "the func budget $name of $budget_sdc is not a time in ps: $figure"
  }
  dict set budgets $name $figure
}
set groups [dict create]
foreach line [regexp -all -inline -line {^set_(?:input|output)_delay .*-max.*$} $text] {
  if {![regexp {^set_(?:input|output)_delay \{\*\}\$outside -max \[dict get \$budgets (\w+)\] \[get_ports \{?([^{}\[\]]*(?:\[\*\][^{}\[\]]*)*)\}?\]\s*$} $line -> name patterns]} {
    fail "a line of $budget_sdc is not understood: $line"
  }
  if {![dict exists $budgets $name]} {
    fail "$budget_sdc constrains pins with a budget $name that it does not set"
  }
  dict lappend groups $name {*}$patterns
}
if {![dict size $groups]} {
  fail "$budget_sdc constrains no pins with its budgets"
}
# the scan ports carry no function in func, so their budget has no need to meet
dict unset groups scan
puts "$verdict: budgets of $budget_sdc in func: [join [lmap {name figure} $budgets {list $name $figure}] {, }] ps"

# both levels linked flat, each copy with its own parasitics
set failures {}
source [file join [file dirname [info script]] flat_link.tcl]
suppress_msg 1010
if {[llength $failures]} {
  foreach failure $failures {
    puts "miss: $failure"
  }
  fail "the flat design is not complete"
}

# reference
# a budget counts from the mean clock arrival at the copy's registers, midway between early and
# late, which is what the partition's constraints count from
set period [get_property [get_clocks clk] period]
set uncertainty 27.0
set copies {u_part_sw u_part_nw u_part_se u_part_ne}
set references [dict create]
set sums [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set copy [lindex [split [get_full_name $pin] /] 0]
  if {$copy ni $copies} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || $late < -1e20} continue
  dict lappend sums $copy [expr {($late + $early) / 2.0}]
}
foreach copy $copies {
  if {![dict exists $sums $copy]} {
    fail "no clock arrival in $copy"
  }
  set values [dict get $sums $copy]
  set reference [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set references $copy $reference
  puts [format "reference: %s mean arrival %.1f ps over %d clock pins" $copy $reference [llength $values]]
}

# an input's need counts from the clock of the spine register that launches it
proc launch_clock {cell reference} {
  if {![llength $cell]} {
    return $reference
  }
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin name] ni {CLK clk}} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && $late > -1e20} {
      return [expr {($late + $early) / 2.0}]
    }
  }
  return $reference
}

# a partition pin is hierarchical when linked flat and carries no arrival, so it is timed at the
# leaf pin just inside: the port buffer's input, or the driver of an output
proc port_leaf {pin} {
  set inside [get_nets -quiet [get_full_name $pin]]
  if {![llength $inside]} {
    return ""
  }
  set input [expr {[get_property $pin direction] eq "input"}]
  foreach leaf [get_pins -quiet -of_objects $inside] {
    if {[get_property $leaf is_hierarchical] || [get_full_name $leaf] eq [get_full_name $pin]} continue
    set direction [get_property $leaf direction]
    if {($input && $direction eq "input") || (!$input && $direction eq "output")} {
      return $leaf
    }
  }
  return ""
}

# need by copy and pin group
# an input's need is its latest arrival at the pin after its launch clock. an output's is the time
# from the pin to the spine's capture, less the uncertainty that the partition's own check
# already takes.
set needs [dict create]
set misses {}
dict for {name patterns} $groups {
  foreach copy $copies {
    set reference [dict get $references $copy]
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $copy/[string map {{[*]} *} $pattern]]
    }
    if {![llength $pins]} {
      fail "no pin of $copy matches the $name group ($patterns)"
    }
    set worst ""
    set timed 0
    foreach pin $pins {
      set leaf [port_leaf $pin]
      if {$leaf eq ""} continue
      set paths [find_timing_paths -through $leaf -path_delay max -group_path_count 1]
      if {![llength $paths]} continue
      incr timed
      # a path object is gone once arrivals are asked for, so its figures are read first
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set start_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
      set capture [expr {1e12 * [$path target_clk_delay]}]
      set late [expr {max([get_property $leaf arrival_max_rise], [get_property $leaf arrival_max_fall])}]
      if {[get_property $pin direction] eq "input"} {
        set need [expr {$late - [launch_clock $start_cell $reference]}]
      } else {
        set need [expr {$period + $capture - ($late + $slack) - $uncertainty}]
      }
      if {![string is double -strict $need]} {
        fail "the need at [get_full_name $pin] is not a figure: $need"
      }
      if {$worst eq "" || $need > [lindex $worst 0]} {
        set worst [list $need [get_full_name $pin] $slack]
      }
    }
    if {$worst eq ""} {
      fail "no timed path through any of the [llength $pins] pins of the $name group of $copy"
    }
    lassign $worst need pin slack
    set budget [dict get $budgets $name]
    dict set needs $copy $name [list $need $budget $pin]
    set status within
    if {$need > $budget} {
      set status OVER
      lappend misses [format "%s of %s needs %.1f ps against its budget of %s ps (%s)" $name $copy $need $budget $pin]
    }
    puts [format "need: %-10s %-9s %6.1f ps, budget %s ps, %s, at %s, %d of %d pins timed (top slack %.1f ps)" \
      $name $copy $need $budget $status $pin $timed [llength $pins] $slack]
  }
}

# closest group of each copy
foreach copy $copies {
  set closest ""
  dict for {name figures} [dict get $needs $copy] {
    lassign $figures need budget pin
    if {$closest eq "" || $budget - $need < [lindex $closest 0]} {
      set closest [list [expr {$budget - $need}] $name $need $budget $pin]
    }
  }
  lassign $closest headroom name need budget pin
  puts [format "closest: %-9s %s, %.1f ps against %s ps (%.1f ps to spare) at %s" $copy $name $need $budget $headroom $pin]
}

# verdict
set count [expr {[dict size $groups] * [llength $copies]}]
if {[llength $misses]} {
  foreach miss $misses {
    puts "miss: $miss"
  }
  fail "[llength $misses] of $count needs exceed their budgets in $budget_sdc"
}
puts "$verdict: PASS, all $count needs ([dict size $groups] pin groups in [llength $copies] copies) within the func budgets of $budget_sdc"
