# Filler cells, final database, netlist and timing on extracted parasitics
set start [clock seconds]
source flow/setup.tcl
source flow/parasitics.tcl
read_db $build/5_7_eco.odb
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc
set_propagated_clock [all_clocks]

# Fill
# Plain fill only: decap cells placed after routing can break spacing to the routed met1.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
check_supplies

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Parasitics and timing
# One SPEF for each sign-off corner, as sign-off extracts them. The database and DEF are
# written first, since extraction drops the router's patches.
extract_corners $build/final {slow typical fast}
read_corners $build/final
set_case_analysis 0 [get_ports scan_en]
report_stage 6_final
set channel [open $work/reports/6_final.txt a]
puts $channel [format "run time %d s" [expr {[clock seconds] - $start}]]
close $channel
