# Macro placement
# The sample buffers stand at the west with their read faces toward each other, the survivor
# macros in two rows with their write faces toward the central band, and the reorder macro at
# the east. Positions are computed from the core and the macros' own sizes.

set sample_master sky130_sram_1kbyte_1rw1r_32x256_8
set survivor_master sky130_sram_1kbyte_1rw1r_8x1024_8

proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\\.|/)${name}(\\.|/|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "expected one macro instance $name, found [llength $found]"
  }
  return [lindex $found 0]
}

# Survivor macros, u_sv0 upwards, as many as the netlist holds
set survivors {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $survivor_master && [regexp {(^|\.)u_sv(\d+)\.u_mem$} [$inst getName] -> _ index]} {
    lappend survivors [list $index $inst]
  }
}
set survivors [lsort -integer -index 0 $survivors]
set position 0
foreach entry $survivors {
  if {[lindex $entry 0] != $position} {
    utl::error FLW 2 "survivor macros are not numbered u_sv0 to u_sv[expr {[llength $survivors] - 1}]"
  }
  incr position
}
if {[llength $survivors] < 2} {
  utl::error FLW 3 "found [llength $survivors] survivor macros"
}

# Top edges 0.8 um above a multiple of 6.9 um route cleanly over the macros' pin rows.
# The bottom edge of a macro whose top is at most (down) or at least (up) the given value
proc snap_top {top height direction} {
  set steps [expr {($top - 0.8) / 6.9}]
  set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
  return [expr {6.9 * $steps + 0.8 - $height}]
}

# place_macro moves a macro by up to a few sites to align its pins with the tracks, so the
# macro is stepped until it stands at or beyond x in the given direction.
proc place {inst x y orient {direction right}} {
  set step [expr {$direction eq "right" ? 0.46 : -0.46}]
  set x [expr {0.46 * ($direction eq "right" ? ceil($x / 0.46) : floor($x / 0.46))}]
  set target $x
  for {set tries 0} {$tries < 20} {incr tries} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set placed [ord::dbu_to_microns [[$inst getBBox] xMin]]
    if {$direction eq "right" ? $placed >= $target - 0.001 : $placed <= $target + 0.001} {
      break
    }
    set x [expr {$x + $step}]
  }
  $inst setPlacementStatus FIRM
}

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_mid [expr {($core_y0 + $core_y1) / 2}]
set core_centre [expr {($core_x0 + $core_x1) / 2}]

set sample_width [ord::dbu_to_microns [[[find_macro u_sb0] getMaster] getWidth]]
set sample_height [ord::dbu_to_microns [[[find_macro u_sb0] getMaster] getHeight]]
set survivor_width [ord::dbu_to_microns [[[lindex $survivors 0 1] getMaster] getWidth]]
set survivor_height [ord::dbu_to_microns [[[lindex $survivors 0 1] getMaster] getHeight]]

# Clearances
set edge_clearance 40.0
set macro_gap 60.0
set read_channel 150.0

# Sample buffers: u_sb0 below with its read face up, u_sb1 mirrored above it
set sample_x [expr {$core_x0 + $edge_clearance}]
place [find_macro u_sb0] $sample_x [snap_top [expr {$core_mid - $read_channel / 2}] $sample_height down] R0
place [find_macro u_sb1] $sample_x \
  [snap_top [expr {$core_mid + $read_channel / 2 + $sample_height}] $sample_height up] MX

# Reorder macro at the east, at mid-height between the survivor rows
set ro_x [expr {$core_x1 - $edge_clearance - $sample_width}]
place [find_macro u_ro] $ro_x [snap_top [expr {$core_mid + $sample_height / 2}] $sample_height down] R0 left

# Survivor rows
# The top row holds the first half, rounded up, and starts one macro gap east of the sample
# buffers. The bottom row is placed around the clock gap, which is centred on the core's middle
# so that the clock root climbs straight into the central band.
set top_count [expr {([llength $survivors] + 1) / 2}]
set top_row [lrange $survivors 0 [expr {$top_count - 1}]]
set bottom_row [lrange $survivors $top_count end]
set top_y [snap_top [expr {$core_y1 - $edge_clearance}] $survivor_height down]
set bottom_y [snap_top [expr {$core_y0 + $edge_clearance + $survivor_height}] $survivor_height up]

set x [expr {[lindex [box_um [find_macro u_sb1]] 2] + $macro_gap}]
foreach entry $top_row {
  place [lindex $entry 1] $x $top_y R0
  set x [expr {[lindex [box_um [lindex $entry 1]] 2] + $macro_gap}]
}

set west_count [expr {([llength $bottom_row] + 1) / 2}]
set x [expr {$core_centre - $macro_gap / 2 - $west_count * ($survivor_width + $macro_gap) + $macro_gap}]
foreach entry $bottom_row {
  place [lindex $entry 1] $x $bottom_y MX
  set x [expr {[lindex [box_um [lindex $entry 1]] 2] + $macro_gap}]
}
set clock_gap [list [lindex [box_um [lindex $bottom_row [expr {$west_count - 1}] 1]] 2] \
  [lindex [box_um [lindex $bottom_row $west_count 1]] 0]]

# Legal macro placement
# Every macro must lie inside the core and keep 60 um to every other, or the rows of this
# outline do not hold the netlist's macros.
set minimum_gap 60.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  lassign [box_um $inst] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    utl::error FLW 4 "[$inst getName] at ($x0 $y0 $x1 $y1) lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_um $other] ox0 oy0 ox1 oy1
    set gap [expr {max($ox0 - $x1, $x0 - $ox1, $oy0 - $y1, $y0 - $oy1)}]
    if {$gap < $minimum_gap - 0.01} {
      utl::error FLW 5 "[$inst getName] and [$other getName] are [format %.2f $gap] um apart"
    }
  }
}

# Halos and channel blockages
# The global placer would fill the gaps between survivor macros with logic and choke the
# routes into the edge channels, so those gaps get soft blockages.
set macro_halo 10.0
foreach row [list $top_row $bottom_row] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set left [[lindex $left 1] getBBox]
    set right [[lindex $right 1] getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    set blockage [odb::dbBlockage_create $block [expr {[$left xMax] + $halo}] [$left yMin] \
      [expr {[$right xMin] - $halo}] [$left yMax]]
    $blockage setSoft
  }
}
