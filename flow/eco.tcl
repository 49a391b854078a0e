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
# Once routed, the registers behind the sample buffer's front and length gates, which take
# smp_data, arrive up to 0.37 ns after the core clock's mean at the slow corner, over the
# 0.2 ns that port registers are held to. A port register more than 0.15 ns late loses a
# delay cell of the balancing chain above it.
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

# Delay cells of the balancing chains on a register's clock path, nearest first. The walk ends
# above the first chain, where a net has other loads, and a chain that clocks more than 300
# flip-flops is left alone.
proc path_delay_cells {inst} {
  set cells {}
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $cells
    }
    set in_chain [string match "clkdelay_*" [$driver getName]]
    if {$in_chain} {
      lappend cells $driver
    }
    set input [expr {[string match "*dlclkp*" [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
    if {[llength $cells] && [llength [$net getITerms]] != 2} {
      return [lmap cell $cells {expr {[flops_below $cell] <= 300 ? $cell : [continue]}}]
    }
  }
}

# Flip-flops clocked through a cell, to keep chains that a large part of the block shares
proc flops_below {inst} {
  set count 0
  set output [expr {[string match "*dlclkp*" [[$inst getMaster] getName]] ? "GCLK" : "X"}]
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} {
      continue
    }
    set master [$load getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] && ![string match "*dlclkp*" [$master getName]]} {
      incr count
    } elseif {[$load findITerm X] ne "NULL" || [string match "*dlclkp*" [$master getName]]} {
      incr count [flops_below $load]
    }
  }
  return $count
}

set_case_analysis 0 [get_ports scan_en]
set means [dict create clk [clock_mean clk] cfg_clk [clock_mean cfg_clk]]
set late {}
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
  if {$offset > 0.15} {
    lappend late [list $offset $inst]
  }
}
unset_case_analysis [get_ports scan_en]

# The latest register of each chain decides which cell goes: the one that brings it nearest
# its clock's mean, with at least 50 ps gained and no more than 0.15 ns early.
set cell_delays {clkdlybuf4s50_1 0.90 clkdlybuf4s25_1 0.55 clkdlybuf4s15_1 0.40 clkbuf_2 0.24 clkbuf_1 0.16}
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

# Ports
# Every switching port gets its own buffer, so that its load and drive do not depend on the
# logic behind it.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Long clock nets
# The clock tree stage keeps leaves short, so this catches what routing made long: a leaf
# into flip-flops that reaches 600 um from its driver, or a port gate whose lone SRAM clock
# buffer stands 400 um or more away (up to 590 um, 0.6 ns of slew at the slow corner on
# placement estimates). Each distant group of sinks on either side of the driver gets a
# buffer of its own, at its centre, or halfway to a lone sink.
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
  if {$far < ($lone_macro_buffer ? 400 : 600) * $micron} {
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
