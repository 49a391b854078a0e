# Pins by interface
# Samples enter at the west and decisions leave at the east, beside their macros. AXI4-Lite,
# resets and scan are on the south edge, and the two clocks stand under the clock gap of the
# bottom survivor row so that the root climbs straight into the central band.

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

set die [[ord::get_db_block] getDieArea]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set stream_span 250.0

# Clocks under the clock gap
lassign $clock_gap gap_x0 gap_x1
set gap_centre [expr {0.46 * round(($gap_x0 + $gap_x1) / 2 / 0.46) + 0.23}]
place_pin -pin_name clk -layer met2 -location [list [expr {$gap_centre - 4.6}] $die_y0] -pin_size {0.28 2.0}
place_pin -pin_name cfg_clk -layer met2 -location [list [expr {$gap_centre + 4.6}] $die_y0] -pin_size {0.28 2.0}

# Sample stream
set_io_pin_constraint -pin_names [ports {^smp_}] \
  -region left:[expr {$core_mid - $stream_span}]-[expr {$core_mid + $stream_span}]

# Decision stream
set_io_pin_constraint -pin_names [ports {^dec_}] \
  -region right:[expr {$core_mid - $stream_span}]-[expr {$core_mid + $stream_span}]

# AXI4-Lite under the west half
set_io_pin_constraint -pin_names [ports {^axi_}] \
  -region bottom:[expr {$core_x0 + $edge_clearance}]-[expr {$gap_x0 - 20.0}]

# Resets and scan beside the clocks
set_io_pin_constraint -pin_names [ports {^(rst_n|cfg_rst_n|scan_en|test_mode|scan_in|scan_out)}] \
  -region bottom:[expr {$gap_x1 + 20.0}]-[expr {$gap_x1 + 420.0}]

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2
