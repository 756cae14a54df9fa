source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
read_sdc $::env(PROJECT_DIR)/flow/sampler_partition.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# fixed at RTL freeze, 1:2 at 54% utilization (the specification gives the derivation). the
# netlist's own estimate is printed beside it.
set site_width 0.054
set row_height 0.270
set core_width 84.618
set core_height 169.29
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "outline: core $core_width x $core_height um, synthesized cells [format %.0f $cell_area] um2 and memories [format %.0f $macro_area] um2"

# die
# one M4 track pitch of margin keeps the edge pins clear of the end caps
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# pins
# every pin is on the west edge on M4, in three groups from south to north
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}
set south [ports_matching {miss_valid miss_data* miss_credit fill_valid fill_id* fill_beat* fill_data*}]
set middle_low [ports_matching {res_valid res_data* res_credit cfg_map_log2* cfg_flush}]
set middle_high [ports_matching {rst_n evt_* scan_en scan_in* scan_out*}]
set north [ports_matching {ptw_req_valid ptw_req_vpn* ptw_req_credit ptw_rsp_valid ptw_rsp_data* lk_credit lk_valid lk_data*}]
set placed [concat $south $middle_low clk $middle_high $north]
if {[llength $placed] != [llength [$block getBTerms]]} {
  error "pin groups hold [llength $placed] of [llength [$block getBTerms]] ports"
}

set track 0.048
set track_offset 0.012
set pin_size [list 0.192 0.024]
suppress_message PPL 70
proc place_west {names first last} {
  upvar track track track_offset track_offset pin_size pin_size
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set y [expr {$track_offset + $track * round(($first + $index * $step - $track_offset) / $track)}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size $pin_size -force_to_die_boundary -placed_status
    incr index
  }
}

# clk sits at mid-height with the mid group around it, four tracks apart
set middle_step [expr {4 * $track}]
set middle_y [expr {$die_height / 2.0}]
set middle_first [expr {$middle_y - ([llength $middle_low] + 1) * $middle_step}]
set middle_last [expr {$middle_y + ([llength $middle_high] + 1) * $middle_step}]
place_west $middle_low $middle_first [expr {$middle_y - $middle_step}]
place_west clk $middle_y $middle_y
place_west $middle_high [expr {$middle_y + $middle_step}] $middle_last
place_west $south [expr {$margin + 1.0}] [expr {$middle_first - 2.0}]
place_west $north [expr {$middle_last + 2.0}] [expr {$die_height - $margin - 1.0}]

# macros
# one column against the east edge, stacked from the south with pins facing west
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set tag_memory [macros_of fakeram_32x46]
set banks [macros_of fakeram_256x64]
set page_table [macros_of fakeram7_256x32]
if {[llength $tag_memory] != 1 || [llength $banks] != 4 || [llength $page_table] != 1} {
  error "expected 1 tag, 4 bank and 1 page-table memory, found [llength $tag_memory], [llength $banks], [llength $page_table]"
}

# macro origins on a 2.16 um grid from the die's origin, a multiple of both the row pitch and the
# M4 track pitch, so that the SRAMs' pins lie on M4 tracks. a grid from the core's corner put every
# pin 12 nm off its track, and the detailed router stalled at 2,100 spacing faults on M4.
set grid 2.16
proc snap {value} {
  upvar grid grid
  return [expr {$grid * round($value / $grid)}]
}
proc snap_site {value} {
  upvar site_width site_width margin margin
  return [expr {$margin + $site_width * floor(($value - $margin) / $site_width + 1e-6)}]
}
# a macro's pins are 24 nm squares on M4 at its west edge. where an M3 track crosses them, the
# router chooses a via down to M3 inside the macro's obstruction and finds no path, and where an
# edge of the 0.57 um routing grid crosses them, a worker cut there can leave a pin without a path.
# each macro is moved west by whole sites until no M3 or M5 track and no grid edge crosses its pins.
set routing_grid 0.57
set tech [[ord::get_db] getTech]
proc pin_clear {x master} {
  upvar site_width site_width block block tech tech routing_grid routing_grid
  set dbu [$block getDbUnitsPerMicron]
  set pin_width 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set pin_width [expr {max($pin_width, [$box xMax])}]
      }
    }
  }
  for {set step 0} {$step < 8} {incr step} {
    set left [expr {round(($x - $step * $site_width) * $dbu)}]
    set crossed 0
    foreach layer {M3 M5} {
      set grid [$block findTrackGrid [$tech findLayer $layer]]
      lassign [$grid getGridPatternX 0] origin count pitch
      set first [expr {$origin + $pitch * int(ceil(double($left - $origin) / $pitch))}]
      if {$first <= $left + $pin_width} {
        set crossed 1
      }
    }
    set grid [expr {round($routing_grid * $dbu)}]
    if {$grid * int(ceil(double($left) / $grid)) <= $left + $pin_width} {
      set crossed 1
    }
    if {!$crossed} {
      return [expr {double($left) / $dbu}]
    }
  }
  error "no site within 8 of $x keeps the tracks off the pins of [$master getName]"
}

set east [expr {$margin + $core_width}]
set bank_width 16.72
set bank_height 42.0
set channel 10.0
set bank_master [[lindex $banks 0] getMaster]
set outer_x [pin_clear [snap_site [expr {$east - $bank_width}]] $bank_master]
set inner_x [pin_clear [snap_site [expr {$outer_x - $channel - $bank_width}]] $bank_master]

set tag_y [snap [expr {$margin + 4.0}]]
place_macro -macro_name [$tag_memory getName] -location [list [pin_clear [snap_site [expr {$east - 6.08}]] [$tag_memory getMaster]] $tag_y] -orientation R0 -exact
set bank_y [snap [expr {$tag_y + 11.2 + 4.0}]]
set upper_y [snap [expr {$bank_y + $bank_height + 1.0}]]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $inner_x $bank_y] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list $outer_x $bank_y] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 2] getName] -location [list $inner_x $upper_y] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 3] getName] -location [list $outer_x $upper_y] -orientation R0 -exact
set page_table_y [snap [expr {$margin + $core_height - 2.0 - 42.0}]]
if {$page_table_y < $upper_y + $bank_height + 4.0} {
  error "page-table memory at $page_table_y overlaps the banks"
}
place_macro -macro_name [$page_table getName] -location [list [pin_clear [snap_site [expr {$east - 8.36}]] [$page_table getMaster]] $page_table_y] -orientation R0 -exact
foreach inst [concat $tag_memory $banks $page_table] {
  $inst setPlacementStatus FIRM
}

# keep-outs
# rows stop 1.08 um above and below every macro, and 4.32 um short of its sides, which carry the
# pins, so that the 140 routes into a bank's edge fan out clear of the row ends. in front of the
# pins a soft blockage keeps the placer out of the room for five hold buffers an input pin, which
# repair may use later.
set halo 1.08
set pin_halo 4.32
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set hold_buffer_area [expr {[$hold_buffer getWidth] * [$hold_buffer getHeight] / double($dbu * $dbu)}]
foreach inst [concat $tag_memory $banks $page_table] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set depth [expr {max(2.0, $inputs * 5 * $hold_buffer_area / ($y1 - $y0))}]
  puts "keep-out: [$inst getName] $inputs inputs, hold room [format %.2f $depth] um"
  create_blockage -region [list [expr {$x0 - $pin_halo - $depth}] $y0 [expr {$x0 - $pin_halo}] $y1] -soft
}

# channels between stacked macros take no logic
set column [lsort -real -index 1 [list \
  [list $tag_memory $tag_y [expr {$tag_y + 11.2}]] \
  [list [lindex $banks 0] $bank_y [expr {$bank_y + $bank_height}]] \
  [list [lindex $banks 2] $upper_y [expr {$upper_y + $bank_height}]] \
  [list $page_table $page_table_y [expr {$page_table_y + 42.0}]]]]
for {set i 0} {$i < 3} {incr i} {
  set gap_bottom [lindex $column $i 2]
  set gap_top [lindex $column [expr {$i + 1}] 1]
  if {$gap_top - $gap_bottom < 6.0} {
    create_blockage -region [list $inner_x $gap_bottom $east $gap_top] -soft
  }
}

# the channel between the bank columns has no rows
# flops placed there were clocked from buffers legalized to the far side of an inner bank, and the
# tree's nets were routed round the bank, 120 ps late. rows that the halos leave narrower than the
# channel are removed, and the outer banks' pins are reached from the channel's ends.
set channel_rows [expr {$outer_x - $inner_x - $bank_width - 2 * $pin_halo}]
cut_rows -halo_width_x $pin_halo -halo_width_y $halo -row_min_width [expr {$channel_rows + 0.5}]

# taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $pin_halo -halo_width_y $halo

write_db $::env(STAGE_OUT)
