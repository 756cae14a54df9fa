read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set compare u_depth_filter/u_compare

proc net {name} {
  set found [$::block findNet $name]
  if {$found eq "NULL"} {
    error "no net $name"
  }
  return $found
}
proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "no instance $name"
  }
  return $found
}
proc texel {bit} {
  return [net "u_depth_filter/stage_texel\\\[$bit\\\]"]
}
proc reference {bit} {
  return [net "u_depth_filter/stage_reference\\\[$bit\\\]"]
}
proc touch {net} {
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}
set touched {}

# zero detect of the texel exponent
# two OR4 over bits 30:23, a NOR2 for the zero, and an AND2 with the reference's top exponent bit
set added {}
proc add_cell {name master connections} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $::compare/$name]
  if {$inst eq "NULL"} {
    error "could not create $::compare/$name"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::added $inst
  return $inst
}
set exponent_low [odb::dbNet_create $block $compare/eco_exponent_low]
set exponent_high [odb::dbNet_create $block $compare/eco_exponent_high]
set exponent_zero [odb::dbNet_create $block $compare/eco_exponent_zero]
set both_zero [odb::dbNet_create $block $compare/eco_both_zero]
add_cell eco_exponent_low_or OR4x1_ASAP7_75t_L [list A [texel 23] B [texel 24] C [texel 25] D [texel 26] Y $exponent_low]
add_cell eco_exponent_high_or OR4x1_ASAP7_75t_L [list A [texel 27] B [texel 28] C [texel 29] D [texel 30] Y $exponent_high]
add_cell eco_exponent_zero_nor NOR2x1_ASAP7_75t_L [list A $exponent_low B $exponent_high Y $exponent_zero]
add_cell eco_both_zero_and AND2x2_ASAP7_75t_L [list A $exponent_zero B [reference 30] Y $both_zero]

# loads of _161_ move to the new output
set old [net $compare/_161_]
foreach iterm [$old getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $both_zero
  }
}

# cells left without a load
# _464_ drove only _161_, and _463_ only _464_
set removed {}
set dead_nets {}
foreach name {_464_ _463_} {
  set cell [inst $compare/$name]
  foreach iterm [$cell getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$pin_net getITerms]] > 1 || [llength [$pin_net getBTerms]]} {
        error "$compare/$name still drives [$pin_net getName]"
      }
      lappend dead_nets $pin_net
    } else {
      touch $pin_net
    }
  }
  lappend removed $compare/$name
  odb::dbInst_destroy $cell
}
foreach dead $dead_nets {
  if {[llength [$dead getITerms]] || [llength [$dead getBTerms]]} {
    error "[$dead getName] still has pins"
  }
  set touched [lsearch -all -inline -not -exact $touched $dead]
  odb::dbNet_destroy $dead
}

# placement targets
# each new cell goes to the mean of the other pins on its nets, the later cells counting the
# targets already set for the earlier ones
set targets [dict create]
foreach cell $added {
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
    foreach other [$pin_net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $cell} continue
      if {[dict exists $targets $other_inst]} {
        lassign [dict get $targets $other_inst] x y
      } elseif {$other_inst in $added} {
        continue
      } else {
        set box [$other getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  dict set targets $cell [list $x $y]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# room around the targets
# only the filler in a small window around each target is removed, so that every other filler
# keeps its name and place
set half_width [expr {round(1.5 * $dbu)}]
set half_height [expr {round(0.54 * $dbu)}]
set fillers_removed 0
foreach cell $added {
  lassign [dict get $targets $cell] x y
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
    set box [$other getBBox]
    if {[$box xMax] > $x - $half_width && [$box xMin] < $x + $half_width && [$box yMax] > $y - $half_height && [$box yMin] < $y + $half_height} {
      odb::dbInst_destroy $other
      incr fillers_removed
    }
  }
}

# legalize the new cells alone
set status [dict create]
foreach other [$block getInsts] {
  if {$other in $added} continue
  dict set status $other [list [$other getPlacementStatus] [$other getLocation]]
  $other setPlacementStatus LOCKED
}
detailed_placement
set moved 0
dict for {other placement} $status {
  lassign $placement before location
  $other setPlacementStatus $before
  if {[$other getLocation] ne $location} {
    incr moved
  }
}
if {$moved} {
  error "legalization moved $moved cells besides the new ones"
}
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# old wires of every net whose pins changed
foreach touched_net $touched {
  if {[$touched_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$touched_net getWire]
  }
}

foreach cell $added {
  lassign [dict get $targets $cell] x y
  lassign [$cell getLocation] placed_x placed_y
  puts [format "trial: %s %s at (%.3f, %.3f) um, %.3f um from its target" [$cell getName] [[$cell getMaster] getName] \
    [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] [expr {hypot($placed_x - $x, $placed_y - $y) / $dbu}]]
}
puts "trial: [llength $added] cells added, [llength $removed] removed ([join $removed {, }]), $fillers_removed fillers removed and refilled, [llength $touched] nets to route"

set list [open $::env(ECO_NETS) w]
foreach touched_net $touched {
  puts $list [$touched_net getName]
}
close $list
write_db $::env(STAGE_OUT)
