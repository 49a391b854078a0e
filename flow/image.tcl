# Layout picture of the block without the power grid, taps and fill
# (QT_QPA_PLATFORM=offscreen openroad flow/image.tcl; IMAGE_ODB, IMAGE_PNG, and optionally
# IMAGE_WIDTH and IMAGE_WIRES=0, which leaves the signal and clock wires out)
read_db $::env(IMAGE_ODB)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
set wires [expr {[info exists ::env(IMAGE_WIRES)] ? $::env(IMAGE_WIRES) : 1}]

gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  if {!$wires} {
    gui::set_display_controls "Nets/*" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::clear_selections
  gui::fit
  save_image -width $width $::env(IMAGE_PNG)
  exit
} false
