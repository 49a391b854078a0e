# Global routing, timing repair on global-route parasitics, and antenna repair
set start [clock seconds]
source flow/setup.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc
restrict_cells
set_routing
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Capacity
# Logic sits in one band between the macro rows at about 60% density, and met1 carries the
# rails and most pin access there. Routes are spread in global routing, so that detailed
# routing finds room: a larger share of met1 and met2 is held back than of met3 and met4.
# The configuration registers fill the 51 um channel between u_sv3 and the south edge, where
# the AXI pins and the clock ports also enter. In the second 90 MHz build that channel overflowed
# by 47 tracks in ten cells (43 on met3) with 0.45 and 0.15 held back on met1 and met3, while
# met3 was 14% used over the core, so a little less is held back there.
set_global_routing_layer_adjustment met1 0.40
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.08

pin_access
global_route -congestion_iterations 50 -congestion_report_file $work/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "after global route: setup wns %.3f tns %.3f, hold wns %.3f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Repair
# Slew and capacitance first, then setup at the slow corner with scan_en held low as in
# functional use, then hold at the fast corner with scan_en free so that shift paths are
# repaired too. Each step is followed by an incremental global route of the nets it changed.
proc reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::work/reports/5_1_congestion_incr.rpt
  estimate_parasitics -global_routing
}

repair_design -slew_margin 10 -cap_margin 10
reroute
set_case_analysis 0 [get_ports scan_en]
puts [format "before setup repair: wns %.3f tns %.3f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -corner slow -group_path_count 20 -format end
repair_timing -setup -setup_margin 0.05
reroute
unset_case_analysis [get_ports scan_en]
puts [format "before hold repair: wns %.3f tns %.3f" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay min -corner fast -group_path_count 20 -format end
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
reroute

# Antennas
# The SRAM run-time views carry antenna gate area on their inputs, so nets into them are
# judged as well. 30% of margin on the ratio covers the difference between global and
# detailed wires.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $work/reports/5_1_antennas.txt
global_connect
check_constraints

set hold_free [sta::worst_slack -min]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_stage 5_1_grt
set channel [open $work/reports/5_1_grt.txt a]
foreach line [list [format "hold worst slack with scan_en free %.3f" $hold_free] \
    [format "run time %d s" [expr {[clock seconds] - $start}]]] {
  puts $line
  puts $channel $line
}
close $channel
write_guides $build/5_1_route.guide
write_db $build/5_1_grt.odb
