# Macro placement
# The sample buffers stand at the west with their read faces toward each other, the survivor
# macros in two rows with their write faces toward the central band, and the reorder macro at
# the east. Positions are computed from the core and the macros' own sizes.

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

# Top edges 0.8 um above a multiple of 6.9 um route cleanly over the macros' pin rows.
proc snap_top {top height} {
  set top [expr {6.9 * round(($top - 0.8) / 6.9) + 0.8}]
  return [expr {$top - $height}]
}

proc place {name x y orient} {
  set inst [find_macro $name]
  set site 0.46
  set x [expr {$site * round($x / $site)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_mid [expr {($core_y0 + $core_y1) / 2}]

set sample_master [[find_macro u_sb0] getMaster]
set survivor_master [[find_macro u_sv0] getMaster]
set sample_width [ord::dbu_to_microns [$sample_master getWidth]]
set sample_height [ord::dbu_to_microns [$sample_master getHeight]]
set survivor_width [ord::dbu_to_microns [$survivor_master getWidth]]
set survivor_height [ord::dbu_to_microns [$survivor_master getHeight]]

# Clearances
set edge_clearance 60.0
set read_channel 150.0
set survivor_gap 80.0

# Sample buffers: u_sb0 below with its read face up, u_sb1 mirrored above it
set sample_x [expr {$core_x0 + $edge_clearance}]
set sb0_y [snap_top [expr {$core_mid - $read_channel / 2}] $sample_height]
set sb1_y [snap_top [expr {$core_mid + $read_channel / 2 + $sample_height}] $sample_height]
place u_sb0 $sample_x $sb0_y R0
place u_sb1 $sample_x $sb1_y MX

# Reorder macro at the east
set ro_x [expr {$core_x1 - $edge_clearance - $sample_width}]
place u_ro $ro_x [snap_top [expr {$core_mid + $sample_height / 2}] $sample_height] R0

# Survivor rows, centred between the sample buffers and the reorder macro
set free_left [expr {$sample_x + $sample_width}]
set row_width [expr {3 * $survivor_width + 2 * $survivor_gap}]
set row_x [expr {($free_left + $ro_x - $row_width) / 2}]
set top_y [snap_top [expr {$core_y1 - $edge_clearance}] $survivor_height]
set bottom_y [snap_top [expr {$core_y0 + $edge_clearance + $survivor_height}] $survivor_height]
if {$bottom_y - $core_y0 < 40.0} {
  set bottom_y [snap_top [expr {$core_y0 + $edge_clearance + $survivor_height + 6.9}] $survivor_height]
}
foreach column {0 1 2} {
  set x [expr {$row_x + $column * ($survivor_width + $survivor_gap)}]
  place u_sv$column $x $top_y R0
  place u_sv[expr {$column + 3}] $x $bottom_y MX
}

# Halos and channel blockages
# The global placer would fill the gaps between survivor macros with logic and choke the
# routes into the edge channels, so those gaps get soft blockages.
set macro_halo 10.0
foreach pair {{u_sv0 u_sv1} {u_sv1 u_sv2} {u_sv3 u_sv4} {u_sv4 u_sv5}} {
  set left [[find_macro [lindex $pair 0]] getBBox]
  set right [[find_macro [lindex $pair 1]] getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  set blockage [odb::dbBlockage_create $block [expr {[$left xMax] + $halo}] [$left yMin] \
    [expr {[$right xMin] - $halo}] [$left yMax]]
  $blockage setSoft
}
