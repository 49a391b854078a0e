# Electrical repair on the routed wires: slew and load capacitance
# One round reads a routed database and its own extraction, repairs, reroutes the changed nets
# and extracts again. REPAIR_ROUND numbers the round, REPAIR_IN and REPAIR_OUT name its stages.
set start [clock seconds]
source flow/setup.tcl
source flow/route_procs.tcl
set round $::env(REPAIR_ROUND)
set stage_in $::env(REPAIR_IN)
set stage_out $::env(REPAIR_OUT)
open_routed $stage_in

# The earlier repair stages size drivers on placement estimates, before antenna repair hangs
# diodes on the long nets, so on the extracted wires many data nets come out near sign-off's
# slew limit of 0.5 ns, and an SRAM read pin can drive more than its capacitance limit. The
# stages extract as sign-off does, so the margin needs to cover only the nets that the last
# round reroutes and does not judge again: a net is repaired above 0.45 ns, to 0.40 ns. A
# second round repeats the repair on the first round's extraction, for the loads of its
# stronger cells and the rerouted nets.
set repair_above 0.45
set repair_to 0.40
set macro_cap_share 0.8
# The SRAM views' limit on their read pins
set macro_cap_limit 27.56e-15
report_slack "$stage_in"
remove_fillers
global_route -start_incremental

# Worst slew at any load of a net, at whichever corner is worst
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Data nets over the level, worst first, each with its driving pin
proc slow_nets {level} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set slew [net_slew $net]
    if {$slew > $level} {
      lappend found [list $slew $net $driver]
    }
  }
  return [lsort -real -decreasing -index 0 $found]
}

# Stronger cells of the driver's own function, smallest first: the same name with a higher drive
# number. The filtered libraries hold only the cell list's cells, and the clock buffers are kept
# from the resizer (Clock buffers and inverters, in the shared set-up), so a data net's driver
# never becomes a clock buffer; a net that its own family cannot serve gets a buffer below.
proc stronger_cells {master} {
  if {![regexp {^(sky130_fd_sc_hd__)(.*)_(\d+)$} $master -> prefix base size]} {
    return {}
  }
  set cells {}
  foreach cell [get_lib_cells -quiet */${prefix}${base}_*] {
    set name [get_name $cell]
    if {![regexp "^${prefix}${base}_(\\d+)\$" $name -> drive]} {
      continue
    }
    if {[get_property $cell dont_use] || [dict exists $cells $name] || $drive <= $size} {
      continue
    }
    dict set cells $name [get_property $cell area]
  }
  return [dict keys [lsort -real -stride 2 -index 1 $cells]]
}

set changed {}
set buffers 0
proc add_buffer {net location} {
  global buffers round
  incr buffers
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__buf_8 \
    -buffer_name slewbuf${round}_$buffers -net_name slewnet${round}_$buffers -location $location
}
set names {}
foreach inst [$block getInsts] {
  dict set names [$inst getName] 1
}

# SRAM read pins over their capacitance limit
# A buffer beside the pin takes the net, so the macro drives only that buffer's input.
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set load [sta::Net_capacitance [get_nets [$net getName]] [sta::find_scene slow] max]
    if {$load < $macro_cap_share * $macro_cap_limit} {
      continue
    }
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    puts [format "%s/%s drives %.1f fF (limit %.1f): buffer at %s" [$inst getName] \
      [[$iterm getMTerm] getName] [expr {$load * 1e15}] [expr {$macro_cap_limit * 1e15}] $location]
    add_buffer $net $location
    incr macro_buffers
  }
}

# Late port registers
# Stronger flops load the clock leaves, and the leaves of resized cells are rerouted, which
# moves port registers against their clock's mean. A port register more than 0.18 ns late
# gets its own branch shortened: each delay cell of its chain tries the faster cells of the
# tree's set, and its leaf driver the largest clock buffer. Resizing keeps the wires, so each
# try is judged on them, and the one kept brings the register nearest its clock's mean,
# no more than 0.15 ns early and, inside the 0.2 ns limit, with 0.25 ns of setup slack left at
# its input. In run 11 an unjudged leaf upsizing behind a weak delay cell moved four
# sample-buffer registers 0.12 ns later, to +0.36 ns.
proc register_offset {inst means} {
  set pin [get_pins [$inst getName]/CLK]
  set clock [get_property [lindex [get_property $pin clocks] 0] full_name]
  expr {[get_property $pin arrival_max_rise] - [dict get $means $clock]}
}

proc input_slack {inst} {
  set slack [get_property [get_pins -quiet [$inst getName]/D] slack_max]
  expr {$slack eq "" ? 1e9 : $slack}
}

proc branch_tries {inst} {
  global clock_cell_delays
  set tries {}
  foreach cell [path_delay_cells $inst] {
    set own [dict get $clock_cell_delays [regsub {sky130_fd_sc_hd__} [[$cell getMaster] getName] {}]]
    dict for {name delay} $clock_cell_delays {
      if {$delay < $own} {
        lappend tries [list $cell sky130_fd_sc_hd__$name]
      }
    }
  }
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sky130_fd_sc_hd__clkbuf_(\d+)$} [[[$iterm getInst] getMaster] getName] -> size] && $size < 16} {
      lappend tries [list [$iterm getInst] sky130_fd_sc_hd__clkbuf_16]
    }
  }
  return $tries
}

set_case_analysis 0 [get_ports scan_en]
set means [dict create clk [clock_mean clk] cfg_clk [clock_mean cfg_clk]]
set branch_changes 0
foreach entry [late_port_registers $means 0.18] {
  set inst [lindex $entry 1]
  set offset [register_offset $inst $means]
  if {$offset <= 0.18} {
    continue
  }
  set best ""
  set best_offset $offset
  foreach try [branch_tries $inst] {
    lassign $try cell master
    set old [[$cell getMaster] getName]
    replace_cell [$cell getName] $master
    set now [register_offset $inst $means]
    set costly [expr {$offset <= 0.2 && [input_slack $inst] < 0.25}]
    if {abs($now) < abs($best_offset) && $now >= -0.15 && !$costly} {
      set best $try
      set best_offset $now
    }
    replace_cell [$cell getName] $old
  }
  if {$best eq ""} {
    puts [format "port register %s is %+.3f ns from its clock's mean: no change brings it nearer" \
      [$inst getName] $offset]
    continue
  }
  lassign $best cell master
  puts [format "port register %s is %+.3f ns from its clock's mean: %s %s -> %s, now %+.3f ns" \
    [$inst getName] $offset [$cell getName] [[$cell getMaster] getName] $master $best_offset]
  replace_cell [$cell getName] $master
  dict set changed [$cell getName] 1
  incr branch_changes
}
unset_case_analysis [get_ports scan_en]
puts "port-register branches changed: $branch_changes"

# Stronger drivers
# Resizing keeps each net's extracted wires, so the timer judges each step on them. A driver
# takes the smallest stronger cell that brings its net to the target. Stronger cells load the
# nets ahead of them, so the search is repeated on the new figures.
set resized 0
set unfixed {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set unfixed {}
  set nets [slow_nets $repair_above]
  puts "pass $pass: [llength $nets] nets over $repair_above ns"
  if {![llength $nets]} {
    break
  }
  foreach entry $nets {
    lassign $entry slew net driver
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend unfixed $entry
      continue
    }
    set fixed 0
    foreach cell [stronger_cells $master] {
      replace_cell [$inst getName] $cell
      set now [net_slew $net]
      if {$now <= $repair_to} {
        set fixed 1
        break
      }
    }
    if {$fixed} {
      incr resized
      dict set changed [$inst getName] 1
      puts [format "%s %s -> %s: %.3f -> %.3f ns" [$inst getName] $master $cell $slew $now]
    } else {
      replace_cell [$inst getName] $master
      lappend unfixed $entry
    }
  }
}

# Buffers
# A net that no stronger driver brings to the target (the largest flops, delay cells, nets
# that already have the strongest cell of their kind) gets a buffer, which takes the net and
# its diodes. The new nets have no extracted wires until this stage extracts its own. The
# buffer stands beside the driver, or halfway to the loads' centre where that is more than
# 200 um away: in run 18 buffers beside their drivers left three long SRAM data nets at up
# to 0.62 ns, since the wire stayed whole behind them.
# A load is found by its pin, since an SRAM's origin is a corner up to 480 um from its pins. In
# run 20, the first build with the enable move, the origin put the buffer of an SRAM data net on the far
# side of the macro from its pin, and the wire ran round the macro at 0.60 ns (158 fF). A
# halfway point inside a macro or its 12 um halo moves to the nearest side of the halo.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

foreach entry $unfixed {
  lassign $entry slew net driver
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} {
    puts [format "%s: %.3f ns from an SRAM pin, left" [$net getName] $slew]
    continue
  }
  lassign [$inst getLocation] x y
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set load_x 0.0
  set load_y 0.0
  foreach iterm $loads {
    lassign [pin_centre $iterm] lx ly
    set load_x [expr {$load_x + $lx / double([llength $loads])}]
    set load_y [expr {$load_y + $ly / double([llength $loads])}]
  }
  if {[llength $loads] && abs($load_x - $x) + abs($load_y - $y) > 200 * $micron} {
    lassign [clear_of_macros [expr {($x + $load_x) / 2.0}] [expr {($y + $load_y) / 2.0}]] x y
    set x [expr {round($x)}]
    set y [expr {round($y)}]
  }
  puts [format "%s (%s): %.3f ns, buffered" [$net getName] [[$inst getMaster] getName] $slew]
  add_buffer $net [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
puts "resized $resized drivers, added $buffers buffers ($macro_buffers at SRAM pins)"
foreach inst [$block getInsts] {
  if {![dict exists $names [$inst getName]]} {
    dict set changed [$inst getName] 1
  }
}

# Placement
# Only the resized and new cells move: the others are locked around the legalizer.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_slack "resized"

# Hold, should the stronger cells have cut into it
if {[sta::worst_slack -min] < 0.03} {
  set names {}
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  repair_timing -hold -hold_margin 0.06 -max_buffer_percent 1
  detailed_placement
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
      dict set changed [$inst getName] 1
    }
  }
  report_slack "hold repaired"
}
estimate_parasitics -placement
global_route -end_incremental -congestion_report_file $work/reports/${stage_out}_congestion.rpt

# Routing
# Each changed cell's nets lose their wires and are routed again.
global_connect
set rerouted {}
dict for {name flag} $changed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} {
      continue
    }
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "nets rerouted: [dict size $rerouted]"

route_open_nets $stage_out
write_routed $stage_out $start
set left [slow_nets $repair_above]
puts "nets over $repair_above ns after the repair: [llength $left]"
foreach entry [lrange $left 0 19] {
  lassign $entry slew net driver
  puts [format "  %.3f ns %s (%s)" $slew [$net getName] [[[$driver getInst] getMaster] getName]]
}
set channel [open $work/reports/$stage_out.txt a]
puts $channel [format "nets over %.2f ns of slew: %d" $repair_above [llength $left]]
close $channel
