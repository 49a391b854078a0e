# Placement: scan flops, global placement, chains, scan enable tree, repair and legal placement
source flow/setup.tcl
read_db $build/2_floorplan.odb
read_constraints flow/sdc/func.sdc
restrict_cells
set_routing

source flow/scan_swap.tcl

# Root clock gate
# The clock tree stage feeds the root gate straight from the clk pin and builds the core tree
# below it, from the centre of the gates that it drives. The gate is held there, above the
# pin, through global placement, so that its enable logic, whose inputs come from both ends of
# the core, is placed around it and not around the spot where the placer would leave the gate.
set block [ord::get_db_block]
set root [$block findInst u_root_gate.u_icg]
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
$root setPlacementStatus FIRM

# Stream port registers
# The chip gives the stream ports 5.3 and 6.7 ns of the cycle, so the registers that drive their
# outputs straight are held just inside the core beside their pins through global placement,
# and the logic on the short side of each register gathers there. A point in a macro's halo
# moves out of it. The registers that take smp_data are left free: held at the west edge they
# drew the sample stream's front there, and the always-on clock tree after it.
proc is_register {inst} {
  expr {[[$inst getMaster] isSequential] && ![string match *dlclkp* [[$inst getMaster] getName]]}
}
set micron [$block getDbUnitsPerMicron]
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(smp|dec)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set registers {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![is_register $inst]} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      lappend registers $inst
    }
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set step [expr {$pin_x < ([$core xMin] + [$core xMax]) / 2 ? 14 * $micron : -14 * $micron}]
  set x [expr {$pin_x < ([$core xMin] + [$core xMax]) / 2 ? [$core xMin] + 4 * $micron : [$core xMax] - 16 * $micron}]
  foreach inst $registers {
    lassign [clear_of_macros $x $pin_y] place_x place_y
    $inst setLocation [expr {int($place_x)}] [expr {int($place_y)}]
    $inst setPlacementStatus FIRM
    lappend port_registers $inst
    set x [expr {$x + $step}]
  }
}
puts "stream port registers held beside their pins: [llength $port_registers]"

# Global placement
# The cells fill about a tenth of the core outside the macros, so a moderate target density
# keeps the pipeline stages together without crowding the channels between macros.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
write_db $build/3_1_global_place.odb
$root setPlacementStatus PLACED
foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}

source flow/scan_stitch.tcl
source flow/scan_enable.tcl

# The repair runs in a session of its own (flow/place_repair.tcl). In the first build of
# commit c14506e, repair_design stopped with a segmentation fault on a pin that the chain
# stitching and the scan enable tree had left stale in the timer; a new session that read the
# same database repaired it.
write_db $build/3_2_scan.odb
