# Procedures of the clock-tree and post-route stages
source flow/parasitics.tcl

# A routed stage's database, constraints and parasitics
proc open_routed {stage} {
  global build block micron
  read_db $build/$stage.odb
  set ::clock_tree_built 1
  read_constraints flow/sdc/func.sdc
  restrict_cells
  set_routing
  set_propagated_clock [all_clocks]
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  read_corners $build/$stage
}

proc report_slack {label} {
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

# Clock buffers are named by their step, and each net is named apart from its buffer, since
# SPEF readers cannot tell a net from an instance of the same name.
proc insert_clock_buffer {cell prefix location args} {
  global micron
  set count [incr ::clock_buffer_count($prefix)]
  lassign $location x y
  insert_buffer -buffer_cell $cell {*}$args -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# Long clock nets
# The given sinks of a net are grouped by the side of the driver they lie on. A group more than
# 300 um away gets a buffer of its own at its centre, or halfway to a lone sink.
proc split_clock_net {net sinks cell prefix} {
  global micron
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![llength $sinks]} {
    return 0
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set groups {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set side [expr {abs($y - $driver_y) >= abs($x - $driver_x) ?
      ($y > $driver_y ? "north" : "south") : ($x > $driver_x ? "east" : "west")}]
    dict lappend groups $side [list $iterm $x $y]
  }
  set added 0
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
    insert_clock_buffer $cell $prefix [list $x $y] -load_pins $pins
    incr added
  }
  return $added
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

# Port registers later than the level behind their clock's mean, latest first, each with the
# setup slack at its data input. Clock gates on port paths are left to the tree.
proc late_port_registers {means level} {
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
    set slack [get_property [get_pins -quiet $name/D] slack_max]
    if {$offset > $level} {
      lappend late [list $offset $inst [expr {$slack eq "" ? 1e9 : $slack}]]
    }
  }
  return [lsort -real -decreasing -index 0 $late]
}

# Nominal slow-corner delays of the tree's delay cells and small buffers
set clock_cell_delays {clkdlybuf4s50_1 0.90 clkdlybuf4s25_1 0.55 clkdlybuf4s15_1 0.40 clkbuf_2 0.24 clkbuf_1 0.16}

# The latest register of each chain decides which cell goes: the one that brings it nearest
# its clock's mean, with at least 50 ps gained and no more than 0.15 ns early.
# A trim takes the cell's delay off the setup slack at the register's own input. In run 9 one
# took 0.16 ns off emitted_event_reg, 0.17 ns late and inside the limit, and its path from
# dec_ready became the worst of the block at +0.072 ns. A register within the 0.2 ns limit
# is therefore trimmed only where its input keeps 0.25 ns of slack.
proc trim_late_registers {late} {
  global clock_cell_delays
  set taken {}
  foreach entry $late {
    lassign $entry offset inst slack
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
      set delay [dict get $clock_cell_delays [regsub {sky130_fd_sc_hd__} [[$cell getMaster] getName] {}]]
      set costly [expr {$offset <= 0.2 && $slack - $delay < 0.25}]
      if {abs($offset - $delay) < $best_error && $offset - $delay >= -0.15 && !$costly} {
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
      puts [format "port register %s is %+.3f ns from its clock's mean, %.3f ns of setup slack: no delay cell taken out" \
        [$inst getName] $offset $slack]
    }
  }
}

# Nets whose pins changed since BEFORE lose their wires
proc clear_changed_nets {before} {
  global block
  set changed 0
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "nets rerouted: $changed"
}

# Detailed routing of the open nets, then up to three rounds of antenna repair, each followed
# by another routing pass over the nets that the diodes changed
#
# A repair can leave a cell where one of its pins has no access point. In run 17 a register's
# RESET_B beside its new neighbours stopped the detailed router (DRT-1231). Such a cell moves one
# site at a time, right then left and further, inside an incremental global route, its nets lose
# their wires, and the routing starts again.
proc route_open_nets {stage} {
  global work block
  set route_args [list -output_drc $work/reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  for {set try 1} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$try > 6 || ![regexp {Pin (\S+)/\S+ does not have access point} $log -> name]} {
      error $message
    }
    set inst [$block findInst $name]
    set before [net_pins]
    global_route -start_incremental
    lassign [$inst getLocation] x y
    set step [expr {($try % 2 ? 1 : -1) * (($try + 1) / 2) * $site}]
    puts "pin access: $name has a pin without access, moved [expr {$step / $site}] sites"
    $inst setLocation [expr {$x + $step}] $y
    detailed_placement
    global_route -end_incremental -congestion_report_file $work/reports/${stage}_congestion_access.rpt
    clear_changed_nets $before
  }
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $work/reports/${stage}_antennas_$round.txt]
    puts "antenna round $round: $violations nets over the ratio"
    if {$violations == 0} {
      break
    }
    repair_antennas -iterations 5 -ratio_margin 30
    global_connect
    detailed_route {*}$route_args
  }
  if {![design_is_routed]} {
    utl::error FLW 42 "$stage: nets left unrouted"
  }
}

# The stage's database, then its parasitics at both repair corners and its report
proc write_routed {stage start} {
  global build work
  check_constraints
  write_db $build/$stage.odb
  extract_corners $build/$stage {slow fast}
  read_corners $build/$stage
  report_slack $stage
  set_case_analysis 0 [get_ports scan_en]
  report_stage $stage
  unset_case_analysis [get_ports scan_en]
  set channel [open $work/reports/$stage.txt a]
  puts $channel [format "run time %d s" [expr {[clock seconds] - $start}]]
  close $channel
}
