source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
read_sdc $::env(PROJECT_DIR)/flow/bohorok_tex.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partition outline, from its abstract
set margin 1.08
set partition [$db findMaster sampler_partition]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set gap 8.1
set core_height [expr {2 * $partition_height + $gap}]

# spine width
# fixed at RTL freeze (the specification gives the derivation): the memory with 20 um either
# side, which is wider than the foot's pins need and than the spine's cells need at 54%.
# beside the memory the spine carries the memory's pins, the south partitions' pins and the
# buses to the north partitions, and with 10 um either side a global route spent 23 passes on
# overflow and took nets beside the memory round the die
set spine 56.754
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set core_width [expr {2 * $partition_width + $spine}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "outline: partitions $partition_width x $partition_height um, die $die_width x $die_height um"
if {abs($partition_width - 86.778) > 0.001 || abs($partition_height - 171.45) > 0.001} {
  error "the partition's abstract is $partition_width x $partition_height um, not the frozen 86.778 x 171.45 um"
}
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# partitions
# the west pair is mirrored so that every partition's pin edge faces the spine
set west_x $margin
set east_x [expr {$margin + $partition_width + $spine}]
set south_y $margin
set north_y [expr {$margin + $partition_height + $gap}]

# the partition's pins are 24 nm high on M4 and all stand alike against its M4 tracks, so each
# partition is moved toward the channel by the least amount that puts its clk pin on one of the
# top's M4 tracks. off the tracks, the router found no access point for cfg_flush, which lies
# between two rails.
set dbu [$block getDbUnitsPerMicron]
set partition_master [[$block findInst u_part_se] getMaster]
set pin_box [lindex [[lindex [[$partition_master findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridPatternY 0] track_origin track_count track_pitch
proc on_track {y direction} {
  upvar dbu dbu pin_center pin_center track_origin track_origin track_pitch track_pitch
  set center [expr {round($y * $dbu) + $pin_center}]
  set move [expr {($direction * ($track_origin - $center)) % $track_pitch}]
  return [expr {(round($y * $dbu) + $direction * $move) / double($dbu)}]
}
set south_y [on_track $south_y 1]
set north_y [on_track $north_y -1]
puts "partitions at y $south_y and $north_y um"
foreach {name x y orientation} [list \
  u_part_sw $west_x $south_y MY \
  u_part_nw $west_x $north_y MY \
  u_part_se $east_x $south_y R0 \
  u_part_ne $east_x $north_y R0] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# second-level page-table memory
# just above the foot, in the middle of the spine, pins facing west
set memory ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set memory $inst
  }
}
set memory_x [expr {$margin + 0.054 * round(($partition_width + $spine / 2.0 - 8.36) / 0.054)}]

# its pins are 24 nm squares on M4 at the west edge, which the router cannot reach where an M3
# track or an edge of the 0.57 um routing grid crosses them, so it moves west by whole sites until
# no M3 or M5 track and no grid edge does
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
for {set step 0} {$step < 8} {incr step} {
  set left [expr {round($memory_x * $dbu) - $step * 54}]
  set crossed 0
  foreach layer {M3 M5} {
    lassign [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternX 0] origin count pitch
    if {$origin + $pitch * int(ceil(double($left - $origin) / $pitch)) <= $left + 24} {
      set crossed 1
    }
  }
  if {570 * int(ceil($left / 570.0)) <= $left + 24} {
    set crossed 1
  }
  if {!$crossed} {
    break
  }
}
if {$crossed} {
  error "no site near $memory_x keeps the tracks off the memory's pins"
}
set memory_x [expr {double($left) / $dbu}]
puts "memory at x $memory_x um"
# its origin is on a 2.16 um grid from the die's origin, so that its pins lie on M4 tracks
set memory_y [expr {2.16 * ceil(($margin + 21.6) / 2.16)}]
place_macro -macro_name [$memory getName] -location [list $memory_x $memory_y] -orientation R0 -exact
$memory setPlacementStatus FIRM

# pins
# every top pin is on the south edge at the spine's foot, alternating M5 and M7, in this order from west to east
set order {
  l2_fill_valid l2_fill_id* l2_fill_beat* l2_fill_data* l2_fill_credit
  l2_req_valid l2_req_ready l2_req_data*
  rst_n clk scan_en scan_in* scan_out*
  shd_req_valid shd_req_ready shd_req_data*
  shd_res_valid shd_res_ready shd_res_data*
  reg_rst_n reg_clk reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*
}
set names {}
foreach pattern $order {
  set matched {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend matched [$bterm getName]
    }
  }
  if {![llength $matched]} {
    error "no port matches $pattern"
  }
  lappend names {*}[lsort -dictionary $matched]
}
if {[llength $names] != $signal_ports} {
  error "pin order holds [llength $names] of $signal_ports ports"
}

suppress_message PPL 70
set foot_first [expr {$margin + $partition_width + 1.0}]
set foot_last [expr {$margin + $partition_width + $spine - 1.0}]
set step [expr {($foot_last - $foot_first) / ([llength $names] - 1)}]
set index 0
foreach name $names {
  set x [expr {$foot_first + $index * $step}]
  if {$index % 2} {
    set x [expr {0.016 + 0.064 * round(($x - 0.016) / 0.064)}]
    place_pin -pin_name $name -layer M7 -location [list $x 0] -pin_size {0.032 0.256} -force_to_die_boundary -placed_status
  } else {
    set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary -placed_status
  }
  incr index
}
puts "pins: [llength $names] at a [format %.3f $step] um step"

# unloaded buffers
# hierarchical synthesis leaves a buffer on every bit of a module output that the parent leaves
# unread (the fill return's page-table copy of the fill data), so they are removed
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "unloaded buffers removed: $removed"

# taps and end caps, in the spine and the channels
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

write_db $::env(STAGE_OUT)
