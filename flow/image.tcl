# Layout picture of the block without the power grid, taps and fill
# (QT_QPA_PLATFORM=offscreen openroad flow/image.tcl; IMAGE_ODB and IMAGE_PNG)
read_db $::env(IMAGE_ODB)

gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::clear_selections
  gui::fit
  save_image -width 1600 $::env(IMAGE_PNG)
  exit
} false
