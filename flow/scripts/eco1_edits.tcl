# database edits of ECO 1
# each edit checks the netlist it expects first, since a patch that lands on another netlist must
# stop rather than edit it. nets are named relative to the cell's own hierarchy.
set block [ord::get_db_block]
set eco_touched [dict create]
set eco_added {}
set eco_removed {}
set eco_removed_fill {}

proc scope_of {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return ""
  }
  return [string range $name 0 $slash]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: no net $name"
  }
  return $net
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc expect_cell {name master pins} {
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco1: $name is [[$inst getMaster] getName], expected $master"
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set actual [$iterm getNet]
    set expected [scope_of $name]$net
    if {$actual eq "NULL" || [$actual getName] ne $expected} {
      error "eco1: $name/$pin is not on $expected"
    }
  }
}

# the register whose D pin a net drives
proc register_on {net_name} {
  set found {}
  foreach iterm [[find_net $net_name] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      lappend found [[$iterm getInst] getName]
    }
  }
  if {[llength $found] != 1} {
    error "eco1: $net_name drives [llength $found] register D pins"
  }
  return [lindex $found 0]
}

proc cell_place {name} {
  set inst [find_inst $name]
  return [list {*}[$inst getLocation] [$inst getOrient]]
}

proc remove_cell {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
  lappend ::eco_removed $name
  odb::dbInst_destroy $inst
}

proc move_pin {name pin net_name} {
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

proc add_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco1: net $name exists"
  }
  touch [odb::dbNet_create $::block $name]
}

proc remove_net {name} {
  set net [find_net $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "eco1: net $name still has pins"
  }
  dict unset ::eco_touched $name
  odb::dbNet_destroy $net
}

proc add_cell {name master pins place} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco1: no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  if {$inst eq "NULL"} {
    error "eco1: cell $name exists"
  }
  foreach {pin net} $pins {
    set net [find_net [scope_of $name]$net]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_added $name
  return $inst
}

# a place for a new cell in the filler nearest to the pins that it connects: the fillers of the
# nearest run that is wide enough are removed, and fill_gaps fills what the cell leaves free
proc place_in_fill {name master pins} {
  set width [[[ord::get_db] findMaster $master] getWidth]
  set xs {}
  set ys {}
  foreach {pin net} $pins {
    set net [$::block findNet [scope_of $name]$net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # fillers by row, in x order
  set window 20000
  set rows [dict create]
  foreach inst [$::block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $cx) > $window || abs($y - $cy) > $window} {
      continue
    }
    dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }

  # runs of abutting fillers
  set best {}
  set best_distance {}
  dict for {y fillers} $rows {
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
      lassign $filler x0 x1 inst
      if {[llength $run] && [lindex $run end 1] != $x0} {
        set run {}
      }
      lappend run $filler
      while {[llength $run] > 1 && [lindex $run end 1] - [lindex $run 1 0] >= $width} {
        set run [lrange $run 1 end]
      }
      if {[lindex $run end 1] - [lindex $run 0 0] >= $width} {
        set distance [expr {abs([lindex $run 0 0] - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $run
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no filler run for $name within [expr {$window / 1000}] um"
  }
  set first [lindex $best 0 2]
  set place [list [lindex $best 0 0] [lindex [$first getLocation] 1] [$first getOrient]]
  foreach filler $best {
    lappend ::eco_removed_fill [[lindex $filler 2] getName]
    odb::dbInst_destroy [lindex $filler 2]
  }
  return [add_cell $name $master $pins $place]
}

proc fill_gaps {} {
  set fill_cells {}
  foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  set before [llength [$::block getInsts]]
  filler_placement -prefix ECO1_FILLER_ $fill_cells
  puts "eco1: [expr {[llength [$::block getInsts]] - $before}] filler cells added"
}

# old wires of every touched net go, and the lists of the ECO are written beside the database
proc write_eco_db {} {
  global_connect
  check_placement -verbose
  set nets [lsort [dict keys $::eco_touched]]
  foreach name $nets {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set dir [file dirname $::env(STAGE_OUT)]
  foreach {file items} [list eco1_nets.txt $nets eco1_added.txt $::eco_added eco1_removed.txt $::eco_removed eco1_removed_fill.txt $::eco_removed_fill] {
    set channel [open $dir/$file w]
    puts $channel [join $items \n]
    close $channel
  }
  puts "eco1: [llength $::eco_added] cells added, [llength $::eco_removed] removed, [llength $nets] nets to route"
  write_db $::env(STAGE_OUT)
}
