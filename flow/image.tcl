# Layout picture of the placed block, without the power grid and taps
# (QT_QPA_PLATFORM=offscreen openroad flow/image.tcl)
read_db $::env(BUILD)/3_place.odb

gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::clear_selections
  gui::fit
  save_image -width 1600 $::env(BUILD)/3_place.png
  exit
} false
