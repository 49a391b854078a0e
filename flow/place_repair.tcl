# Placement repair on the stitched database, in a session of its own (see flow/place.tcl)
source flow/setup.tcl
read_db $build/3_2_scan.odb
read_constraints flow/sdc/func.sdc
restrict_cells
set_routing

# Repair
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Constraints and supplies on the final netlist
global_connect
check_constraints
check_supplies

estimate_parasitics -placement
report_stage 3_place

# Scan shift constraints on the same netlist
read_constraints flow/sdc/shift.sdc
check_constraints

write_db $build/3_place.odb
write_verilog $build/3_place.v
