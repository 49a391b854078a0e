# Detailed routing and antenna repair
set start [clock seconds]
source flow/setup.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc
restrict_cells
set_routing
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  read_guides $build/5_1_route.guide
}

set route_args [list -output_drc $work/reports/5_2_route_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# Antennas
# Wires that the detailed router stretched beyond their global routes can break the ratio
# again, so each round of diodes is followed by another routing pass.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $work/reports/5_2_antennas_$round.txt]
  puts "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas -iterations 5 -ratio_margin 30
  global_connect
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $work/reports/5_2_antennas.txt]} {
  utl::warn FLW 40 "antenna violations remain after three rounds"
}
if {![design_is_routed]} {
  utl::error FLW 41 "nets left unrouted"
}

puts [format "detailed routing run time %d s" [expr {[clock seconds] - $start}]]
write_db $build/5_2_route.odb
