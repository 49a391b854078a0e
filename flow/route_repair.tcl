# Post-route repair: late port registers, port buffers, long clock nets, slew, setup and hold
set start [clock seconds]
source flow/setup.tcl
source flow/route_procs.tcl
open_routed 5_2_route
report_slack "routed"
remove_fillers
set before [net_pins]
global_route -start_incremental

# Late port registers
# Once routed, the registers behind the sample buffer's front and length gates, which take
# smp_data, arrive up to 0.37 ns after the core clock's mean at the slow corner, over the
# 0.2 ns that port registers are held to. A port register more than 0.15 ns late loses a
# delay cell of the balancing chain above it.
set_case_analysis 0 [get_ports scan_en]
set means [dict create clk [clock_mean clk] cfg_clk [clock_mean cfg_clk]]
set late [late_port_registers $means 0.15]
unset_case_analysis [get_ports scan_en]
trim_late_registers $late

# Ports
# Every switching port gets its own buffer, so that its load and drive do not depend on the
# logic behind it.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Long clock nets
# The clock tree stage keeps leaves short, so this catches what routing made long: a leaf
# into flip-flops that reaches 600 um from its driver, or a port gate whose lone SRAM clock
# buffer stands 400 um or more away (up to 590 um, 0.6 ns of slew at the slow corner on
# placement estimates). Upper levels of the trees are long by design and balanced as they
# are, so only leaves are split. Antenna diodes and the tree's dummy loads go with the group
# they stand beside.
proc long_leaf_sinks {net} {
  global micron
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![llength $sinks]} {
    return {}
  }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set lone_macro_buffer [expr {[llength $sinks] == 1 && [string match "clkmacro_*" [$inst getName]]}]
    set flop [expr {[$master isSequential] && ![string match "*dlclkp*" [$master getName]]}]
    set passive [expr {[$master getType] eq "CORE_ANTENNACELL" || [string match "clkload*" [$inst getName]]}]
    if {!$lone_macro_buffer && !$flop && !$passive} {
      return {}
    }
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$far < ($lone_macro_buffer ? 400 : 600) * $micron} {
    return {}
  }
  return $sinks
}

set clock_split 0
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  incr clock_split [split_clock_net $net [long_leaf_sinks $net] sky130_fd_sc_hd__clkbuf_8 clksplit]
}
puts "long clock nets: $clock_split buffers added"

# Parasitics of the changed nets
# New and split nets have no extracted parasitics, and the resizer would size their drivers
# for pin loads alone. Every net is estimated from placement instead, as in the clock-tree
# stage, whose hold figures came within 25 ps of the extracted ones. Estimates from the
# global routes stopped the resizer on nets whose routes it could not rebuild (RSZ-0074).
detailed_placement
estimate_parasitics -placement
report_slack "edited"

# Slew, setup and hold
repair_design -slew_margin 10 -cap_margin 10
# The resizer's buffer removal stopped the incremental global route on a routed net whose pin
# it had moved (GRT-0703) in the first 90 MHz build, so this repair sizes and buffers only.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 2
detailed_placement
estimate_parasitics -placement
report_slack "repaired on placement estimates"
global_route -end_incremental -congestion_report_file $work/reports/5_3_route_repair_congestion.rpt

# Routing
check_placement -verbose
global_connect
clear_changed_nets $before
route_open_nets 5_3_route_repair
write_routed 5_3_route_repair $start
