# Clock trim on the repaired routes, with their own extraction
set start [clock seconds]
source flow/setup.tcl
source flow/route_procs.tcl
open_routed 5_3_route_repair

# The post-route repair measures the clock arrivals before its own edits and reroutes. On its
# result the configuration tree and a few port registers were still late, so this stage trims
# the clock once more on the repaired wires and reroutes the changed nets.
report_slack "post-route repair"
remove_fillers
set before [net_pins]
global_route -start_incremental

# Clock means
# The configuration tree came out 0.31 ns after the core tree's mean, which put the skew over
# both clocks at 0.64 ns. When the means differ by more than 0.1 ns, the later clock's own
# chain at its port loses the delay cell that brings the means nearest. Antenna diodes on the
# port wire are not part of the chain.
set_case_analysis 0 [get_ports scan_en]
set means [dict create clk [clock_mean clk] cfg_clk [clock_mean cfg_clk]]
set difference [expr {[dict get $means cfg_clk] - [dict get $means clk]}]
set later [expr {$difference > 0 ? "cfg_clk" : "clk"}]
set difference [expr {abs($difference)}]
puts [format "clock means: clk %.3f ns, cfg_clk %.3f ns" [dict get $means clk] [dict get $means cfg_clk]]
if {$difference > 0.1} {
  set chain {}
  set net [[$block findBTerm $later] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend loads $inst
      }
    }
    if {[llength $loads] != 1 || ![string match "clkdelay_*" [[lindex $loads 0] getName]]} {
      break
    }
    set inst [lindex $loads 0]
    lappend chain $inst
    set net [[$inst findITerm X] getNet]
  }
  set best ""
  set best_error $difference
  foreach cell $chain {
    set delay [dict get $clock_cell_delays [regsub {sky130_fd_sc_hd__} [[$cell getMaster] getName] {}]]
    if {abs($difference - $delay) < $best_error} {
      set best $cell
      set best_error [expr {abs($difference - $delay)}]
    }
  }
  if {$best ne ""} {
    puts [format "%s is %.3f ns later: %s taken out of its port chain" $later $difference [$best getName]]
    remove_clock_buffer $best
  }
}

# Late port registers
# As in the post-route repair, on this stage's extracted wires.
set late [late_port_registers $means 0.15]
unset_case_analysis [get_ports scan_en]
trim_late_registers $late

# Clock repeaters
# A clock net into a lone port repeater or SRAM clock buffer whose input sees more than 0.35 ns
# at the slow corner gets a repeater halfway, moved out of any macro and its halo. The level is
# added for everything below, so it costs no skew between registers, and the macro's timing is
# repaired with the rest. Antenna diodes nearer the load than the driver go with the load: in
# the first 90 MHz build a diode beside an SRAM's clock buffer stayed on the driver's net, which
# kept its whole length, and the repeater's input reached 0.97 ns at ss in sign-off.
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    } else {
      lappend diodes $iterm
    }
  }
  set load [lindex $loads 0]
  if {$driver eq "" || [llength $loads] != 1 || ![regexp {^clk(port|macro)_} [[$load getInst] getName]]} {
    continue
  }
  set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
  if {$pin eq "" || [get_property $pin slew_max] <= 0.35} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  lassign [[$load getInst] getLocation] x y
  set pins [list $pin]
  foreach diode $diodes {
    lassign [[$diode getInst] getLocation] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) < abs($diode_x - $driver_x) + abs($diode_y - $driver_y)} {
      lappend pins [get_pins [[$diode getInst] getName]/[[$diode getMTerm] getName]]
    }
  }
  incr repeaters
  insert_clock_buffer sky130_fd_sc_hd__clkbuf_16 clkrepeat \
    [clear_of_macros [expr {($x + $driver_x) / 2.0}] [expr {($y + $driver_y) / 2.0}]] -load_pins $pins
}
puts "clock repeaters: $repeaters"

detailed_placement

# Setup and hold
# The clock edits move registers earlier, so hold is repaired again. As in the post-route repair,
# every net is first estimated from placement: on the extracted wires the resizer builds a
# changed net's parasitics from its global route, and the incremental global route of a routed
# database holds no complete route for nets that the post-route repair added, so the second
# 90 MHz build stopped here (RSZ-0074, a net with a route to one of its two pins) even with
# buffer removal off. Hold is repaired with the post-route repair's 80 ps of margin on those
# estimates; the electrical repair repairs hold again on its own extraction where it is under
# 30 ps. Setup is repaired by sizing and buffering only, as after routing.
estimate_parasitics -placement
report_slack "trimmed, on placement estimates"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 2
detailed_placement
estimate_parasitics -placement
report_slack "repaired"
global_route -end_incremental -congestion_report_file $work/reports/5_4_clock_trim_congestion.rpt

# Routing
check_placement -verbose
global_connect
clear_changed_nets $before
route_open_nets 5_4_clock_trim
write_routed 5_4_clock_trim $start
