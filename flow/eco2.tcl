# Second clock trim on the repaired routes, with their own extraction
set start [clock seconds]
source flow/setup.tcl
source flow/eco_procs.tcl
read_db $build/5_3_eco.odb
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc
restrict_cells
set_routing
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The first round measures the clock arrivals before its own edits and reroutes. On its
# result the configuration tree and a few port registers were still late, so this round trims
# the clock once more on the first round's extracted wires and reroutes the changed nets.
read_spef $build/5_3_eco.spef
report_eco "first round"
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
set cell_delays {clkdlybuf4s50_1 0.90 clkdlybuf4s25_1 0.55 clkdlybuf4s15_1 0.40 clkbuf_2 0.24 clkbuf_1 0.16}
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
    set delay [dict get $cell_delays [regsub {sky130_fd_sc_hd__} [[$cell getMaster] getName] {}]]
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
# As in the first round, on this round's extracted wires.
set late {}
foreach name [port_registers] {
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq ""} {
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[string match "*dlclkp*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock [get_property [lindex [get_property $pin clocks] 0] full_name]
  if {![dict exists $means $clock]} {
    continue
  }
  set offset [expr {[get_property $pin arrival_max_rise] - [dict get $means $clock]}]
  if {$offset > 0.15} {
    lappend late [list $offset $inst]
  }
}
unset_case_analysis [get_ports scan_en]

set taken {}
foreach entry [lsort -real -decreasing -index 0 $late] {
  lassign $entry offset inst
  set cells [path_delay_cells $inst]
  set shared 0
  foreach cell $cells {
    if {[dict exists $taken [$cell getName]]} {
      set shared 1
    }
  }
  if {$shared} {
    continue
  }
  set best ""
  set best_error [expr {$offset - 0.05}]
  foreach cell $cells {
    set delay [dict get $cell_delays [regsub {sky130_fd_sc_hd__} [[$cell getMaster] getName] {}]]
    if {abs($offset - $delay) < $best_error && $offset - $delay >= -0.15} {
      set best $cell
      set best_error [expr {abs($offset - $delay)}]
    }
  }
  if {$best ne ""} {
    puts [format "port register %s is %+.3f ns from its clock's mean: %s taken out" \
      [$inst getName] $offset [$best getName]]
    foreach cell $cells {
      dict set taken [$cell getName] 1
    }
    remove_clock_buffer $best
  } else {
    puts [format "port register %s is %+.3f ns from its clock's mean, no delay cell to take out" \
      [$inst getName] $offset]
  }
}

# Clock repeaters
# A clock net into a lone port repeater or SRAM clock buffer whose input sees more than 0.35 ns
# at the slow corner on the flow's extraction gets a repeater halfway. Sign-off read 0.54 ns at
# a port repeater that this extraction put under 0.42. The level is added for everything
# below, so it costs no skew between registers, and the macro's timing is repaired with the
# rest.
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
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
  incr repeaters
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pin \
    -buffer_name clkrepeat_$repeaters -net_name clkrepeat_$repeaters \
    -location [list [expr {($x + $driver_x) / 2.0 / $micron}] [expr {($y + $driver_y) / 2.0 / $micron}]]
}
puts "clock repeaters: $repeaters"

detailed_placement

# Setup and hold
# The clock edits move registers earlier, so hold is repaired again, on the extracted wires.
# Repaired on placement estimates with 80 ps of margin, three scan paths still missed hold by
# up to 6 ps at ff in sign-off's minimum-RC extraction. The few new nets carry no extracted
# wires, which makes their hold figures pessimistic. A repair_design on the extracted wires
# was tried here and sized its long-wire buffers for pin loads alone: their routed nets
# reached 2.9 ns of slew.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.06 -max_buffer_percent 2
detailed_placement
estimate_parasitics -placement
report_eco "repaired"
global_route -end_incremental -congestion_report_file $work/reports/5_4_congestion.rpt

# Routing
check_placement -verbose
global_connect
set after [net_pins]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "nets rerouted: $changed"

set route_args [list -output_drc $work/reports/5_4_eco2_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $work/reports/5_4_antennas_$round.txt]
  puts "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas -iterations 5 -ratio_margin 30
  global_connect
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  utl::error FLW 43 "nets left unrouted after the second round"
}

check_constraints
write_db $build/5_4_eco2.odb

# Timing on the repaired wires
# The database is written first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_4_eco2.spef
read_spef $build/5_4_eco2.spef
report_eco "second round"
set_case_analysis 0 [get_ports scan_en]
report_stage 5_4_eco2
set channel [open $work/reports/5_4_eco2.txt a]
puts $channel [format "run time %d s" [expr {[clock seconds] - $start}]]
close $channel
