# a copy of the partition's constraints with one func port budget lowered below its need, on
# which scripts/port_budgets.tcl must fail
set source [lindex $argv 0]
set copy [lindex $argv 1]
set name [expr {[llength $argv] > 2 ? [lindex $argv 2] : "north_in"}]
set figure [expr {[llength $argv] > 3 ? [lindex $argv 3] : 300}]

set channel [open $source]
set text [read $channel]
close $channel
if {![regexp -indices {if \{\$mode eq "func"\} \{\s*set budgets \{([^{}]*)\}} $text -> range]} {
  puts "lower_port_budget: $source sets no func budgets"
  exit 1
}
set budgets [string range $text {*}$range]
if {![dict exists $budgets $name]} {
  puts "lower_port_budget: no func budget $name in $source"
  exit 1
}
puts "lower_port_budget: $name lowered from [dict get $budgets $name] to $figure ps"
dict set budgets $name $figure

set channel [open $copy w]
puts -nonewline $channel [string replace $text {*}$range $budgets]
close $channel
