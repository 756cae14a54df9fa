read_db $::env(PICTURE_DB)

# the picture is taken inside a short gui session, which ends after the image is written
gui::show {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  # a routed database shows its signal and clock wires, a placed one its cells only
  set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
  gui::set_display_controls "Nets/Signal" visible $wires
  gui::set_display_controls "Nets/Clock" visible $wires
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false

  # cells named in PICTURE_MARK are highlighted and framed, and with PICTURE_DETAIL_PNG drawn
  # once more in a close view, since a cell is under a pixel wide in the whole picture
  if {[info exists ::env(PICTURE_MARK)]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach name [split [string trim [exec cat $::env(PICTURE_MARK)]] \n] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "layout_picture: no cell $name to mark"
      }
      gui::highlight_inst $name 0
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {[info exists ::env(PICTURE_MARK_NETS)]} {
      foreach name [split [string trim [exec cat $::env(PICTURE_MARK_NETS)]] \n] {
        gui::highlight_net $name 1
      }
    }
    set x0 [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]
    gui::set_display_controls "Misc/Labels" visible true
    gui::add_label [expr {$x1 + 1.0}] [expr {($y0 + $y1) / 2}] "< ECO 1"
  }
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  if {[info exists ::env(PICTURE_DETAIL_PNG)]} {
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::zoom_to [expr {$x0 - 8}] [expr {$y0 - 8}] [expr {$x1 + 8}] [expr {$y1 + 8}]
    save_image -area [list [expr {$x0 - 8}] [expr {$y0 - 8}] [expr {$x1 + 8}] [expr {$y1 + 8}]] \
      -width $::env(PICTURE_WIDTH) $::env(PICTURE_DETAIL_PNG)
  }
} false
