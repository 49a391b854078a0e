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
# Each pin is 2 um long and lies inside the outline with its outer edge on it; the location is
# the pin's centre.
place_pin -pin_name clk -layer met2 -location [list [expr {$gap_centre - 4.6}] [expr {$die_y0 + 1.0}]] \
  -pin_size {0.28 2.0}
place_pin -pin_name cfg_clk -layer met2 -location [list [expr {$gap_centre + 4.6}] [expr {$die_y0 + 1.0}]] \
  -pin_size {0.28 2.0}
# The abstract and the DEF give both clock ports USE CLOCK.
foreach name {clk cfg_clk} {
  [[ord::get_db_block] findBTerm $name] setSigType CLOCK
}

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

# Edge keep-out
# Signal wires keep 1 um from the outline, so that a copy of the block needs no halo beyond
# its outline for the chip's own wires. The layers that run along an edge are obstructed in a
# 1 um strip beside it, over its whole length, and the pins, which lie on the layers that cross
# it, are reached straight on their own layer. An opening at each pin merged into one along
# the 2 um pin pitch of the stream buses, where a met2 wire then ran 28 um along the east edge
# inside the strip. The crossing layers stay open, since the global router counts a crossing
# track as blocked over a whole 6.9 um cell and left the channel below the bottom macro row
# without the capacity it needs.
set block [ord::get_db_block]
set die_box [$block getDieArea]
lassign [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]] dx0 dy0 dx1 dy1
set band [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach layer_name {met1 met2 met3 met4} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    odb::dbObstruction_create $block $layer $dx0 $dy0 $dx1 [expr {$dy0 + $band}]
    odb::dbObstruction_create $block $layer $dx0 [expr {$dy1 - $band}] $dx1 $dy1
  } else {
    odb::dbObstruction_create $block $layer $dx0 $dy0 [expr {$dx0 + $band}] $dy1
    odb::dbObstruction_create $block $layer [expr {$dx1 - $band}] $dy0 $dx1 $dy1
  }
}
