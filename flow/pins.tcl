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
# 1 um strip beside it, except within 1 um of each pin, where its own wire comes in. The
# layers that cross an edge stay open: a wire on them ends in the strip only at a pin, and
# the global router counts a crossing track as blocked over a whole 6.9 um cell, which
# left the channel below the bottom macro row without the capacity it needs.
set keepout 1.0
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
lassign [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]] dx0 dy0 dx1 dy1
set band [expr {round($keepout * $micron)}]

# Pin spans along each edge, in database units
set spans {west {} east {} south {} north {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$x0 <= $dx0} {
        dict lappend spans west [list $y0 $y1]
      } elseif {$x1 >= $dx1} {
        dict lappend spans east [list $y0 $y1]
      } elseif {$y0 <= $dy0} {
        dict lappend spans south [list $x0 $x1]
      } elseif {$y1 >= $dy1} {
        dict lappend spans north [list $x0 $x1]
      } else {
        utl::error FLW 60 "pin [$bterm getName] does not reach the outline"
      }
    }
  }
}

# Stretches of an edge between the pin spans, each span widened by the gap
proc open_stretches {start end spans gap} {
  set stretches {}
  set from $start
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low - $gap > $from} {
      lappend stretches [list $from [expr {$low - $gap}]]
    }
    set from [expr {max($from, $high + $gap)}]
  }
  if {$from < $end} {
    lappend stretches [list $from $end]
  }
  return $stretches
}

set keepout_boxes 0
foreach layer_name {met1 met2 met3 met4} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  foreach side {west east south north} {
    set vertical_edge [expr {$side in {west east}}]
    if {$vertical_edge == $horizontal} {
      continue
    }
    set gap [expr {round(1.0 * $micron)}]
    set stretches [open_stretches [expr {$vertical_edge ? $dy0 : $dx0}] [expr {$vertical_edge ? $dy1 : $dx1}] \
      [dict get $spans $side] $gap]
    foreach stretch $stretches {
      lassign $stretch low high
      switch $side {
        west { set box [list $dx0 $low [expr {$dx0 + $band}] $high] }
        east { set box [list [expr {$dx1 - $band}] $low $dx1 $high] }
        south { set box [list $low $dy0 $high [expr {$dy0 + $band}]] }
        north { set box [list $low [expr {$dy1 - $band}] $high $dy1] }
      }
      odb::dbObstruction_create $block $layer {*}$box
      incr keepout_boxes
    }
  }
}
puts "edge keep-out: $keepout_boxes obstructions of [format %.1f $keepout] um"
