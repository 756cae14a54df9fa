proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set mode func
set corner slow
set verdict "port_budgets"

# both levels linked flat, each copy with its own parasitics
set failures {}
source [file join [file dirname [info script]] flat_link.tcl]
suppress_msg 1010
if {[llength $failures]} {
  foreach failure $failures {
    puts "miss: $failure"
  }
  puts "$verdict: FAIL, the flat design is not complete"
  exit 1
}

# reference
# a budget counts from the mean clock arrival at the copy's registers, midway between early and
# late, which is what the partition's constraints count from
set period [get_property [get_clocks clk] period]
set uncertainty 27.0
set margin [setting BUDGET_MARGIN 20.0]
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
    puts "$verdict: FAIL, no clock arrival in $copy"
    exit 1
  }
  set values [dict get $sums $copy]
  set reference [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set references $copy $reference
  puts [format "reference: %s mean arrival %.1f ps over %d clock pins" $copy $reference [llength $values]]
}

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

# the spine's registers that face a partition are clocked at the partition's mean arrival, so a
# path's outside time counts from its own spine register's clock, not from the reference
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

# the spine's registers that face a partition are clocked at the partition's mean arrival, so a
# path's outside time counts from its own spine register's clock, not from the reference
proc clock_at {pin reference} {
  set name [get_full_name $pin]
  if {![llength [get_pins -quiet $name]]} {
    return $reference
  }
  set instance [file dirname $name]
  foreach clock_name {CLK clk} {
    set clock_pin [get_pins -quiet $instance/$clock_name]
    if {![llength $clock_pin]} continue
    set late [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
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

# the spine's registers that face a partition are clocked at the partition's mean arrival, so a
# path's outside time counts from its own spine register's clock, not from the reference
proc clock_at {pin reference} {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell] || ![get_property $cell is_sequential]} {
    return $reference
  }
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
    set late [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    if {[string is double -strict $late] && $late > -1e20} {
      return [expr {($late + $early) / 2.0}]
    }
  }
  return $reference
}

# budgets by pin group
# an input's budget is its latest arrival at the pin after the reference. an output's is the
# time from the pin to the spine's capture, less the uncertainty that the partition's own check
# already takes. each gets the margin on top and is rounded up to 10 ps.
puts "budget: margin [format %.1f $margin] ps"
foreach {name patterns} {
  north {lk_valid lk_data* ptw_req_credit ptw_rsp_valid ptw_rsp_data* lk_credit ptw_req_valid ptw_req_vpn*}
  middle {res_credit cfg_map_log2* cfg_flush res_valid res_data* evt_*}
  reset {rst_n}
  south {fill_valid fill_id* fill_beat* fill_data* miss_credit miss_valid miss_data*}
} {
  set worst [dict create]
  set per_copy [dict create]
  foreach copy $copies {
    set reference [dict get $references $copy]
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $copy/$pattern] {
        set leaf [port_leaf $pin]
        if {$leaf eq ""} continue
        set paths [find_timing_paths -through $leaf -path_delay max -group_path_count 1]
        if {![llength $paths]} continue
        # a path object is gone once arrivals are asked for, so its figures are read first
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set start_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        set capture [expr {1e12 * [$path target_clk_delay]}]
        set late [expr {max([get_property $leaf arrival_max_rise], [get_property $leaf arrival_max_fall])}]
        set early [expr {min([get_property $leaf arrival_min_rise], [get_property $leaf arrival_min_fall])}]
        if {[get_property $pin direction] eq "input"} {
          set kind input
          set outside [expr {$late - [launch_clock $start_cell $reference]}]
          set early_outside [expr {$early - $reference}]
        } else {
          set kind output
          set outside [expr {$period + $capture - ($late + $slack) - $uncertainty}]
          set early_outside ""
        }
        if {![dict exists $worst $kind] || $outside > [lindex [dict get $worst $kind] 0]} {
          dict set worst $kind [list $outside [get_full_name $pin] $slack]
        }
        if {![dict exists $per_copy "$copy $kind"] || $outside > [dict get $per_copy "$copy $kind"]} {
          dict set per_copy "$copy $kind" $outside
        }
        if {$early_outside ne "" && (![dict exists $worst early] || $early_outside < [lindex [dict get $worst early] 0])} {
          dict set worst early [list $early_outside [get_full_name $pin] $slack]
        }
      }
    }
  }
  foreach kind {input output} {
    if {![dict exists $worst $kind]} continue
    lassign [dict get $worst $kind] value pin slack
    set budget [expr {10.0 * ceil(($value + $margin) / 10.0)}]
    puts [format "budget: %-6s %-6s measured %6.1f ps at %s (top slack %.1f ps), budget %.0f ps" $name $kind $value $pin $slack $budget]
    # each copy's own need, for the budget table's measured column
    set figures {}
    foreach copy $copies {
      if {[dict exists $per_copy "$copy $kind"]} {
        lappend figures "$copy [format %.1f [dict get $per_copy "$copy $kind"]]"
      }
    }
    puts "budget: $name $kind by copy: [join $figures {, }] ps"
  }
  if {[dict exists $worst early]} {
    lassign [dict get $worst early] value pin slack
    puts [format "budget: %-6s input  earliest arrival %6.1f ps after the reference at %s" $name $value $pin]
  }
}
puts "$verdict: done"
