proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc fail {message} {
  puts "supply_wiring: FAIL, $message"
  exit 1
}
set start_file [setting SUPPLY_START_DB ""]
set end_file [setting SUPPLY_END_DB ""]
set removed [regexp -all -inline {\S+} [string map {\\ {}} [setting SUPPLY_REMOVED ""]]]
set added [regexp -all -inline {\S+} [string map {\\ {}} [setting SUPPLY_ADDED ""]]]

# both databases, each in a database object of its own
set blocks {}
foreach side {start end} file [list $start_file $end_file] {
  if {$file eq ""} {
    fail "no $side database given"
  }
  if {![file readable $file]} {
    fail "no $side database $file"
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $file} message]} {
    fail "$file is not read. $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$file holds no block"
  }
  dict set blocks $side [$chip getBlock]
  puts "supply_wiring: $side [file normalize $file]"
}
set start_block [dict get $blocks start]
set end_block [dict get $blocks end]
if {[$start_block getDbUnitsPerMicron] != [$end_block getDbUnitsPerMicron]} {
  fail "the databases have different units"
}

# supply nets of a block
# wiring holds every special wire's shapes, the supply ports' pin shapes and the size of any
# ordinary wiring. a via is named with its box, and each block via's geometry is kept once.
proc supply_wiring {block} {
  set nets {}
  set wiring {}
  set vias {}
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    lappend nets $name
    foreach wire [$net getSWires] {
      set type [$wire getWireType]
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set layer "tech_via [[$box getTechVia] getName]"
          } else {
            set layer "via [$via getName]"
            set shapes {}
            foreach cut [$via getBoxes] {
              lappend shapes "[[$cut getTechLayer] getName] [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]"
            }
            dict set vias [$via getName] [lsort $shapes]
          }
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend wiring "$name $type [$box getWireShapeType] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lappend wiring "$name ordinary wiring of [$wire count] shapes in [$wire length] entries"
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend wiring "$name port [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name]
    }
  }
  set definitions {}
  dict for {name shapes} $vias {
    lappend definitions "$name [join $shapes {, }]"
  }
  return [list [lsort $nets] [lsort $wiring] [lsort $definitions] [lsort $pins]]
}

# lines of two sorted lists that the other lacks, repeats counted
proc difference {start end} {
  set only_start {}
  set only_end {}
  set i 0
  set j 0
  set start_count [llength $start]
  set end_count [llength $end]
  while {$i < $start_count && $j < $end_count} {
    set order [string compare [lindex $start $i] [lindex $end $j]]
    if {$order == 0} {
      incr i
      incr j
    } elseif {$order < 0} {
      lappend only_start [lindex $start $i]
      incr i
    } else {
      lappend only_end [lindex $end $j]
      incr j
    }
  }
  lappend only_start {*}[lrange $start $i end]
  lappend only_end {*}[lrange $end $j end]
  return [list $only_start $only_end]
}

lassign [supply_wiring $start_block] start_nets start_wiring start_vias start_pins
lassign [supply_wiring $end_block] end_nets end_wiring end_vias end_pins
if {![llength $start_nets]} {
  fail "the start database has no supply net"
}
if {$start_nets ne $end_nets} {
  fail "the supply nets are {$start_nets} in start and {$end_nets} in end"
}
foreach net $start_nets {
  foreach side {start end} {
    set lines [lsearch -all -inline -glob [set ${side}_wiring] "$net *"]
    set count [llength [lsearch -all -inline -glob [set ${side}_pins] "* $net"]]
    if {![llength [lsearch -all -inline -not -glob $lines "$net port *"]]} {
      fail "$net has no wiring in the $side database"
    }
    puts "supply_wiring: $net in $side, [llength $lines] shapes and $count instance pins"
  }
}

# wiring and via definitions
set differences {}
lassign [difference $start_wiring $end_wiring] only_start only_end
foreach line $only_start {
  lappend differences "wiring only in start: $line"
}
foreach line $only_end {
  lappend differences "wiring only in end: $line"
}
lassign [difference $start_vias $end_vias] only_start only_end
foreach line $only_start {
  lappend differences "via only in start: $line"
}
foreach line $only_end {
  lappend differences "via only in end: $line"
}
set wiring_count [llength $differences]

# instance pins
# a pin may be gone only where its instance is gone and matches the removed list, and new only
# where its instance is new and matches the added list. a listed name matches with or without the
# netlist's escapes, and * and ? are wildcards. a name without a wildcard that accounts for no pin
# is a difference too, since the list then no longer describes the change.
lassign [difference $start_pins $end_pins] only_start only_end
set expected [dict create]
foreach side {start end} lines [list $only_start $only_end] patterns [list $removed $added] other [list $end_block $start_block] {
  foreach line $lines {
    lassign $line instance terminal net
    set listed ""
    if {[$other findInst $instance] eq "NULL"} {
      foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] [string map {\\ {}} $instance]]} {
          set listed $pattern
          break
        }
      }
    }
    if {$listed eq ""} {
      lappend differences "pin only in $side: $instance/$terminal on $net"
    } else {
      dict lappend expected $listed $instance
    }
  }
}
foreach patterns [list $removed $added] word {removed added} {
  set pins {}
  foreach pattern $patterns {
    if {[dict exists $expected $pattern]} {
      lappend pins {*}[dict get $expected $pattern]
    } elseif {![string match {*[*?]*} $pattern]} {
      lappend differences "listed as $word, $pattern accounts for no supply pin"
    }
  }
  if {[llength $pins]} {
    puts "supply_wiring: [llength $pins] supply pins [dict get {removed gone added new} $word] with the listed $word instances"
  }
}

# verdict
set summary "[llength $start_nets] nets, [llength $start_wiring] shapes"
if {[llength $differences]} {
  foreach line [lrange $differences 0 9] {
    puts "supply_wiring: $line"
  }
  set count [llength $differences]
  puts "supply_wiring: FAIL, $count [expr {$count == 1 ? "difference" : "differences"}], $wiring_count of them in wiring, over $summary"
  exit 1
}
puts "supply_wiring: pass, $summary identical, [llength $start_vias] via definitions identical, [llength $end_pins] instance pins as expected"
