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
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} false
