set design $::env(DESIGN)
set reports $::env(POWER_REPORTS)
set stage [file rootname [file tail $::env(STAGE_IN)]]

# typical libraries and the database, as the flow loads them
set ::env(VIEW_CORNER) typical
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

# clocks
# the tree is propagated once it is built, and before that the clock nets stay ideal, since a
# single unbuffered net would charge every sink with its slew
foreach {name period} $::env(POWER_CLOCKS) {
  if {[llength [get_ports -quiet $name]]} {
    create_clock -name $name -period [expr {$period * 1000.0}] [get_ports $name]
  }
}
if {[llength [get_nets -quiet clknet_*]]} {
  set_propagated_clock [all_clocks]
  set clock_tree propagated
} else {
  set clock_tree ideal
}

# parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# activity of the workload
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# registers and named nets
# most nets of the synthesized netlist carry no RTL name, so the register bits are matched by
# instance name instead (u_regroup/done_miss_reg\[0\]$_DFF_P_ holds done_miss_reg[0]) and their
# outputs set from the simulation's counts, which the tool then propagates through the logic
set prefix $::env(POWER_SCOPE)/
set channel [open $::env(POWER_TABLE)]
while {[gets $channel line] >= 0} {
  lassign $line name rate duty
  if {[string first $prefix $name] == 0} {
    set activity([string range $name [string length $prefix] end]) [list $rate $duty]
  }
}
close $channel

# every pin is looked up before any is set, because a query after a set propagates the
# activity of the whole design again. gate and macro pins keep what read_vcd gave them.
set settings {}
set registers [get_cells -hierarchical -filter "ref_name =~ *DF*"]
set matched 0
foreach register $registers {
  set name [regsub {\$_[A-Z0-9_]+_$} [get_full_name $register] {}]
  if {![info exists activity($name)]} {
    continue
  }
  incr matched
  lassign $activity($name) rate duty
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    if {[get_property $pin lib_pin_name] eq "QN"} {
      lappend settings $pin $rate [expr {1.0 - $duty}]
    } else {
      lappend settings $pin $rate $duty
    }
  }
}

foreach net [get_nets -hierarchical *] {
  set name [get_full_name $net]
  if {![info exists activity($name)]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![string match {ICG*} [get_property [get_cells -of_objects $pin] ref_name]] && \
        ![string match {fakeram*} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend settings $pin {*}$activity($name)
    }
  }
}

foreach {pin rate duty} $settings {
  set_power_activity -pins $pin -activity $rate -duty $duty -clock [get_clocks clk]
}

# annotated share
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "internal"} {
    continue
  }
  incr pins
  if {[lindex [get_property $pin activity] 2] in {vcd user}} {
    incr annotated
  }
}

# pins that the power depends on
set missing {}
foreach pin [get_pins -quiet -hierarchical */GCLK] {
  if {[lindex [get_property $pin activity] 2] ne "vcd"} {
    lappend missing [get_full_name $pin]
  }
}
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
foreach macro $macros {
  set pin [get_pins -of_objects $macro -filter "lib_pin_name == ce_in"]
  if {[lindex [get_property $pin activity] 2] ne "vcd"} {
    lappend missing [get_full_name $pin]
  }
}
set channel [open $reports/$stage.unannotated w]
puts $channel [join $missing \n]
close $channel

# macro clock pins
set period [expr {[dict get $::env(POWER_CLOCKS) clk] * 1e-9}]
set channel [open $reports/$stage.macro_clocks w]
foreach macro $macros {
  set pin [get_pins -of_objects $macro -filter "lib_pin_name == clk"]
  lassign [get_property $pin activity] density duty origin
  puts $channel [format "%-48s %6.1f %% of clk edges (%s)" [get_full_name $pin] \
    [expr {100.0 * $density * $period / 2.0}] $origin]
}
close $channel

# power
sta::redirect_file_begin $reports/$stage.power.rpt
report_power -digits 5
sta::redirect_file_end

set groups {}
set channel [open $reports/$stage.power.rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
    dict set groups [string tolower $group] [expr {$watts * 1e3}]
  }
}
close $channel
foreach group {sequential combinational clock macro total} {
  if {![dict exists $groups $group]} {
    error "power-estimate: no $group line in $reports/$stage.power.rpt"
  }
}

# stated power
# macro_mw is charged on top of the macros' timing views, and each hardened partition counts with
# its own estimate, since its abstract view carries no power
set stated 0.0
foreach {master mw} $::env(POWER_MACRO_MW) {
  set count [llength [get_cells -quiet -hierarchical -filter "ref_name == $master"]]
  set stated [expr {$stated + $count * $mw}]
}
set stated [expr {$stated + [llength [get_cells -quiet -hierarchical -filter "ref_name == sampler_partition"]] * $::env(POWER_PARTITION_MW)}]
dict set groups macro [expr {[dict get $groups macro] + $stated}]
dict set groups total [expr {[dict get $groups total] + $stated}]

set summary [format "power-estimate: %s %s total %.2f mW (clock %.2f, sequential %.2f, combinational %.2f, macro %.2f with %.2f stated), annotated %d of %d pins (%.1f %%), %d of %d registers matched, %d key pins unannotated, clock %s" \
  $design [file tail $::env(STAGE_IN)] [dict get $groups total] [dict get $groups clock] [dict get $groups sequential] \
  [dict get $groups combinational] [dict get $groups macro] $stated $annotated $pins [expr {100.0 * $annotated / $pins}] \
  $matched [llength $registers] [llength $missing] $clock_tree]
puts $summary
set channel [open $reports/$stage.summary w]
puts $channel $summary
close $channel
