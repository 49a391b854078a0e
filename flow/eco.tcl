# Post-route repair on extracted parasitics
set start [clock seconds]
source flow/setup.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc
restrict_cells
set_routing
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc report_eco {label} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack -max]
  unset_case_analysis [get_ports scan_en]
  puts [format "%s: setup wns %.3f, hold wns %.3f, slew violations %d" $label $setup \
    [sta::worst_slack -min] [sta::max_slew_violation_count]]
}

# Nets whose pins are added, removed or moved are rerouted; the others keep their wires.
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

read_spef $build/5_2_route.spef
report_eco "routed"
remove_fillers
set before [net_pins]
global_route -start_incremental

# Late port registers
# Once routed, the registers behind the sample buffer's length gate, which take smp_data,
# arrive 0.22 ns after the core clock's mean at the slow corner, over the 0.2 ns that port
# registers are held to. A gate whose port registers are more than 0.15 ns late loses the
# last delay cell ahead of it, a clkbuf_1 or clkbuf_2 of about 0.17 ns.
proc port_registers {} {
  set inputs [get_ports -filter "direction == input" {smp_* dec_* axi_*}]
  set outputs [get_ports -filter "direction == output" {smp_* dec_* axi_*}]
  set pins {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 10000 \
      -unique_paths_to_endpoint] {
    lappend pins [get_property $path startpoint]
  }
  set names {}
  foreach pin $pins {
    if {[sta::sta_to_db_pin $pin] ne "NULL"} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [dict keys $names]
}

proc clock_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

proc gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match "*dlclkp*" [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc remove_clock_buffer {buffer} {
  global block
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set_case_analysis 0 [get_ports scan_en]
set means [dict create clk [clock_mean clk] cfg_clk [clock_mean cfg_clk]]
set late_gates {}
foreach name [port_registers] {
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq ""} {
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set clock [get_property [lindex [get_property $pin clocks] 0] full_name]
  if {![dict exists $means $clock]} {
    continue
  }
  set offset [expr {[get_property $pin arrival_max_rise] - [dict get $means $clock]}]
  set gate [gate_above $inst]
  if {$offset > 0.15 && $gate ne ""} {
    dict set late_gates [$gate getName] $offset
  }
}
unset_case_analysis [get_ports scan_en]
dict for {name offset} $late_gates {
  set gate [$block findInst $name]
  set delay ""
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set delay [$iterm getInst]
    }
  }
  if {$delay ne "" && [string match "clkdelay_*" [$delay getName]] &&
      [[$delay getMaster] getName] in {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}} {
    puts [format "port registers of %s are %+.3f ns from their clock's mean: %s taken out" \
      $name $offset [$delay getName]]
    remove_clock_buffer $delay
  } else {
    puts [format "port registers of %s are %+.3f ns from their clock's mean, no delay cell to take out" \
      $name $offset]
  }
}

# Ports
# Every switching port gets its own buffer, so that its load and drive do not depend on the
# logic behind it.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Long clock nets
# A few leaf nets of the gated survivor clock reach decision registers beside both macro
# rows, over 1.5 mm apart, which gives 0.38 ns of slew at the typical corner against 0.15,
# and some gates drive a lone buffer far away. Each distant group of sinks on either side of
# the driver gets a buffer of its own, at its centre, or halfway to a lone sink.
proc split_clock_net {net} {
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
    return
  }
  # Upper levels of the trees are long by design and balanced as they are, so only leaves are
  # split: nets into flip-flops alone, or into one SRAM clock buffer.
  # Antenna diodes and the tree's dummy loads go with the group they stand beside.
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set lone_macro_buffer [expr {[llength $sinks] == 1 && [string match "clkmacro_*" [$inst getName]]}]
    set flop [expr {[$master isSequential] && ![string match "*dlclkp*" [$master getName]]}]
    set passive [expr {[$master getType] eq "CORE_ANTENNACELL" || [string match "clkload*" [$inst getName]]}]
    if {!$lone_macro_buffer && !$flop && !$passive} {
      return
    }
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$far < 600 * $micron} {
    return
  }
  set groups {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set side [expr {abs($y - $driver_y) >= abs($x - $driver_x) ?
      ($y > $driver_y ? "north" : "south") : ($x > $driver_x ? "east" : "west")}]
    dict lappend groups $side [list $iterm $x $y]
  }
  dict for {side members} $groups {
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 1] / double([llength $members])}]
      set y [expr {$y + [lindex $member 2] / double([llength $members])}]
    }
    if {abs($x - $driver_x) + abs($y - $driver_y) < 300 * $micron} {
      continue
    }
    if {[llength $members] == 1} {
      set x [expr {($x + $driver_x) / 2.0}]
      set y [expr {($y + $driver_y) / 2.0}]
    }
    set pins [lmap member $members {
      set iterm [lindex $member 0]
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    incr ::clock_split
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pins \
      -buffer_name clksplit_$::clock_split -net_name clksplit_$::clock_split \
      -location [list [expr {$x / $micron}] [expr {$y / $micron}]]
  }
}

set clock_split 0
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  split_clock_net $net
}
puts "long clock nets: $clock_split buffers added"

# Parasitics of the changed nets
# New and split nets have no extracted parasitics, and the resizer would size their drivers
# for pin loads alone. Every net is estimated from placement instead, as in the clock-tree
# stage, whose hold figures came within 25 ps of the extracted ones. Estimates from the
# global routes stopped the resizer on nets whose routes it could not rebuild (RSZ-0074).
detailed_placement
estimate_parasitics -placement
report_eco "edited"

# Slew, setup and hold
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 2
detailed_placement
estimate_parasitics -placement
report_eco "repaired on placement estimates"
global_route -end_incremental -congestion_report_file $work/reports/5_3_congestion.rpt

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

set route_args [list -output_drc $work/reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $work/reports/5_3_antennas_$round.txt]
  puts "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas -iterations 5 -ratio_margin 30
  global_connect
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  utl::error FLW 42 "nets left unrouted after the repair"
}

check_constraints
write_db $build/5_3_eco.odb

# Timing on the repaired wires
# The database is written first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef $build/5_3_eco.spef
report_eco "repaired"
set_case_analysis 0 [get_ports scan_en]
report_stage 5_3_eco
set channel [open $work/reports/5_3_eco.txt a]
puts $channel [format "run time %d s" [expr {[clock seconds] - $start}]]
close $channel
