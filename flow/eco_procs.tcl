# Procedures of the second repair round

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
