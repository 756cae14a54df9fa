set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set work $::env(BUILD_DIR)/eco_route
set reports $::env(BUILD_DIR)/reports
file mkdir $work $reports
set started [clock milliseconds]
proc elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# nets to route
set channel [open $::env(ECO_NETS)]
set listed {}
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name ne "" && $name ni $listed} {
    lappend listed $name
  }
}
close $channel
if {![llength $listed]} {
  error "$::env(ECO_NETS) names no net"
}

# patched database
# it is kept in a database of its own, since the routers work on the session's database, which
# is read from the DEF below
set patched_db [odb::dbDatabase_create]
odb::read_db $patched_db $::env(STAGE_IN)
set patched [[$patched_db getChip] getBlock]
proc pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}
set cleared 0
foreach name $listed {
  set net [$patched findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $::env(STAGE_IN)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "$name is a supply or special net"
  }
  if {[pin_count $net] < 2} {
    error "$name has fewer than two pins"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
foreach net [$patched getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $listed} continue
  if {[pin_count $net] >= 2 && [$net getWire] eq "NULL"} {
    error "[$net getName] is neither routed nor listed"
  }
}
odb::write_def $patched $work/patched.def
puts "eco_route: [llength $listed] nets to route, $cleared of them had wires, which were removed ([elapsed])"

# scratch session from the DEF
# read from the .odb instead, pin_access stopped with a segmentation fault (in
# dbITerm::setAccessPoint) once the other nets were made special
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memories [dict get {
  sampler_partition {fakeram_256x64 fakeram7_256x32 fakeram_32x46}
  bohorok_tex {fakeram_256x128}
} $design]
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
if {$design eq "bohorok_tex"} {
  read_lef [file join [file dirname $::env(BUILD_DIR)] sampler_partition sampler_partition.lef]
}
read_def $work/patched.def
set block [ord::get_db_block]

# metal of a wire: {layer x1 y1 x2 y2} for a segment or patch, {via x y} for a via
# the path iterator gives segments and vias but leaves out the router's patches (RECT in the
# DEF, 46,885 of them on the partition of release 1.1). the decoder finds them, and since its
# getRect takes output arguments that Tcl cannot pass, the four offsets from the point before the
# patch are read from the wire's data at the opcode's index.
proc wire_metal {wire} {
  set metal {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend metal [list $via {*}[$shape getViaXY]]
      } else {
        lappend metal [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
      lappend metal [list [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $metal
}

# every other routed net becomes fixed special wiring
# the routers route around those wires and never move them, and they do not see the old faults
# among them (347 to the router's check on the partition of release 1.1), which would otherwise
# draw the detailed route into repairs across the whole block
proc hold {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net FIXED]
  foreach piece [wire_metal $wire] {
    odb::dbSBox_create $special {*}$piece NONE
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}
set held [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $listed} continue
  hold $net
  dict set held [$net getName] 1
}
write_def $work/scratch.def
puts "eco_route: [dict size $held] nets held as fixed special wiring ([elapsed])"

# pins that a net's wiring does not reach
# each segment, patch, via and pin is a node, and nodes whose metal touches on one layer are joined
proc root {parents node} {
  while {[dict get $parents $node] != $node} {
    set node [dict get $parents $node]
  }
  return $node
}
proc open_pins {net} {
  set pieces {}
  set pins {}
  set node 0
  foreach iterm [$net getITerms] {
    incr node
    dict set pins $node "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend pieces [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $node]
    }
  }
  foreach bterm [$net getBTerms] {
    incr node
    dict set pins $node [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pieces [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $node]
      }
    }
  }
  if {[$net getWire] eq "NULL"} {
    return [dict values $pins]
  }
  foreach piece [wire_metal [$net getWire]] {
    incr node
    if {[llength $piece] == 5} {
      lassign $piece layer x1 y1 x2 y2
      lappend pieces [list [$layer getName] $x1 $y1 $x2 $y2 $node]
      continue
    }
    lassign $piece via x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      lappend pieces [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $node]
    }
  }
  set parents [dict create]
  for {set i 1} {$i <= $node} {incr i} {
    dict set parents $i $i
  }
  set count [llength $pieces]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $pieces $i] layer x1 y1 x2 y2 first
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $pieces $j] other_layer other_x1 other_y1 other_x2 other_y2 second
      if {$layer ne $other_layer || $other_x1 > $x2 || $other_x2 < $x1 || $other_y1 > $y2 || $other_y2 < $y1} continue
      set a [root $parents $first]
      set b [root $parents $second]
      if {$a != $b} {
        dict set parents $a $b
      }
    }
  }
  set opens {}
  set reference [root $parents 1]
  dict for {pin name} $pins {
    if {[root $parents $pin] != $reference} {
      lappend opens $name
    }
  }
  return $opens
}

# the result's DEF against the patched DEF and the routed scratch DEF
# outside the routed nets it must equal the patched DEF byte for byte, and each routed net must
# carry exactly the scratch session's wiring (its pins may be listed in another order)
proc def_parts {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < $start} {
    error "$file has no NETS section"
  }
  set nets [dict create]
  foreach entry [lrange [split [string map [list "\n    - " "\x01"] [string range $text $start $end]] "\x01"] 1 end] {
    dict set nets [lindex [split $entry " "] 0] $entry
  }
  return [list [string range $text 0 $start] $nets [string range $text $end end]]
}
proc wiring {entry} {
  set routed [string first "+ ROUTED" $entry]
  return [expr {$routed < 0 ? "" : [string range $entry $routed end]}]
}
proc def_differences {patched_def out_def routed_def listed} {
  lassign [def_parts $patched_def] patched_head patched_nets patched_tail
  lassign [def_parts $out_def] out_head out_nets out_tail
  lassign [def_parts $routed_def] - routed_nets -
  set differences {}
  if {$patched_head ne $out_head} {
    lappend differences "the sections before NETS differ"
  }
  if {$patched_tail ne $out_tail} {
    lappend differences "the sections after NETS differ"
  }
  if {[lsort [dict keys $patched_nets]] ne [lsort [dict keys $out_nets]]} {
    lappend differences "the nets differ"
    return $differences
  }
  dict for {name entry} $patched_nets {
    if {$name in $listed} {
      set text [wiring [dict get $out_nets $name]]
      if {$text eq "" || ![dict exists $routed_nets $name] || $text ne [wiring [dict get $routed_nets $name]]} {
        lappend differences "$name does not carry the scratch session's wiring"
      }
    } elseif {$entry ne [dict get $out_nets $name]} {
      lappend differences "$name changed"
    }
  }
  return $differences
}

# faults in a report of the router's
proc read_faults {report} {
  if {![file exists $report]} {
    error "no report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set faults {}
  foreach line [split $text "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
      set sources ""
    }
    regexp {^\s*srcs: (.*)$} $line -> sources
    if {[regexp {^\s*bbox = (.*) on Layer (\S+)$} $line -> box layer]} {
      lappend faults "$kind on $layer at $box ($sources)"
    }
  }
  if {[llength $faults] != [regexp -all -line {^violation type:} $text]} {
    error "unread lines in $report"
  }
  return $faults
}

# the router's own check on a database, in an area
proc check_area {database area report} {
  set commands [join [list "read_db $database" "drt::check_drc -box {$area} -output_file $report"] "\n"]
  file delete $report
  exec openroad -no_init -exit -threads [thread_count] << $commands >@ stdout 2>@ stderr
  return [read_faults $report]
}

# routing, in rounds
# the router does not apply the corner spacing rules against special wiring, and neither does its
# check in this session (in the trial on release 1.1's partition, new M3 line ends came 18 nm
# diagonally from held ones, where 20 are needed). so each round's result is spliced into the
# patched database and read back by the router's check, which sees both nets there. faults that
# the check already finds before the route are left to sign-off, since it finds many that the
# kit's deck does not.
# a held net named in a fault, of the route or of the read-back, is released unrouted and routed
# by the next round. it cannot keep its old wiring: the global route skips a net that has wires,
# and the detailed route then dropped the wiring of a net without guides. in the trial a held M2
# wire over a new cell's pin gave a short that 64 iterations (10 minutes) did not clear, while
# clean rounds converged within four, so a round stops at 20.
set top_layer [dict get {sampler_partition M5 bohorok_tex M7} $design]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set rerouted $listed
set result $work/result.odb
set result_def $work/result.def
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set rounds 4
set clean 0
for {set round 1} {$round <= $rounds && !$clean} {incr round} {
  pin_access
  global_route -congestion_report_file $reports/eco_route_congestion.rpt -verbose
  detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 20 -or_seed 3 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "eco_route: round $round, [llength $rerouted] nets routed, $violations violations ([elapsed])"
  if {$violations} {
    set faults [read_faults $reports/eco_route_drc.rpt]
  } else {
    set failures {}
    foreach name $rerouted {
      set opens [open_pins [$block findNet $name]]
      if {[llength $opens]} {
        lappend failures "$name does not reach [join $opens {, }]"
      }
    }
    if {[llength $failures]} {
      error "eco_route: [join $failures {; }]"
    }
    write_def $work/scratch_routed.def

    # splice
    foreach via [$block getVias] {
      if {[$patched findVia [$via getName]] eq "NULL"} {
        odb::dbVia_copy $patched $via
        puts "eco_route: via [$via getName] added"
      }
    }
    foreach name $rerouted {
      set net [$patched findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      [odb::dbWire_create $net] append [[$block findNet $name] getWire]
    }
    odb::write_db $patched_db $result
    odb::write_def $patched $result_def
    set differences [def_differences $work/patched.def $result_def $work/scratch_routed.def $rerouted]
    if {[llength $differences]} {
      error "eco_route: [llength $differences] differences: [join [lrange $differences 0 19] {; }]"
    }

    # area of the new wiring, with a margin of 2 um
    set area {}
    foreach name $rerouted {
      foreach piece [wire_metal [[$block findNet $name] getWire]] {
        if {[llength $piece] == 3} {
          lassign $piece - x y
          set piece [list - $x $y $x $y]
        }
        lassign $piece - x1 y1 x2 y2
        if {![llength $area]} {
          set area [list $x1 $y1 $x2 $y2]
        }
        lassign $area left bottom right top
        set area [list [expr {min($left, $x1)}] [expr {min($bottom, $y1)}] [expr {max($right, $x2)}] [expr {max($top, $y2)}]]
      }
    }
    lassign $area left bottom right top
    set area [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]

    # read back
    set before [check_area $::env(STAGE_IN) $area $reports/eco_route_check_before.rpt]
    set after [check_area $result $area $reports/eco_route_check_after.rpt]
    set faults {}
    foreach fault $after {
      if {$fault ni $before} {
        lappend faults $fault
      }
    }
    puts "eco_route: round $round, the router's check finds [llength $before] faults in the area before and [llength $after] after, [llength $faults] of them new"
    if {![llength $faults]} {
      set clean 1
      continue
    }
  }

  # release
  set released {}
  foreach fault $faults {
    puts "eco_route: fault: $fault"
    foreach {- name} [regexp -all -inline {net:([^\s)]+)} $fault] {
      if {[dict exists $held $name] && $name ni $rerouted && $name ni $released} {
        lappend released $name
      }
    }
  }
  if {![llength $released]} {
    error "eco_route: [llength $faults] faults in round $round name no held net"
  }
  foreach name $released {
    set net [$block findNet $name]
    $net destroySWires
    $net clearSpecial
  }
  lappend rerouted {*}$released
  puts "eco_route: released for the next round: [join $released {, }]"
}
if {!$clean} {
  error "eco_route: faults remain after $rounds rounds"
}
file rename -force $result $::env(STAGE_OUT)
file rename -force $result_def [file rootname $::env(STAGE_OUT)].def

set regular 0
foreach net [$patched getNets] {
  if {![$net isSpecial]} {
    incr regular
  }
}
set peak [lindex [regexp -inline {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status]] 1]
puts [format "eco_route: %d nets routed (%d listed), %d other nets equal in the DEF byte for byte, %s, peak memory of the session %.1f GB" \
  [llength $rerouted] [llength $listed] [expr {$regular - [llength $rerouted]}] [elapsed] [expr {$peak / 1048576.0}]]
