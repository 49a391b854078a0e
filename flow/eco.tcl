# Timing ECO on the repaired routes: SRAM input nets over the slew limit, setup by sizing, hold
# It reads the electrical repair's second round with its own extraction, which is sign-off's,
# and mends what sign-off still fails there; only the changed cells' nets are rerouted.
set start [clock seconds]
source flow/setup.tcl
source flow/route_procs.tcl
open_routed 5_6_electrical_2

# The port budgets are set against the register nearest each clock's mean arrival, and the
# constraints choose that register when they are read. open_routed reads them before the
# extraction, so they are read again on the extracted wires, as sign-off reads them: in the
# first 90 MHz build to pass the electrical repair (run 28) the flow read -0.004 ns at ss on
# dec_ready where sign-off read -0.039 ns.
read_constraints flow/sdc/func.sdc
set_propagated_clock [all_clocks]
report_slack "electrical repair, constraints read on the extraction"
remove_fillers
set before [net_pins]
global_route -start_incremental

# SRAM input nets
# A net into an SRAM input whose pin sees more than 0.45 ns at either corner gets a buffer
# beside that pin, just outside the macro's halo, which takes the pin and the antenna diodes
# within 50 um of it. In run 28 the net into u_sb0's din0[9] came from a driver above the
# macro to a pin on its bottom edge: the second electrical round had buffered it halfway, but
# the wire still ran round the macro with 75 diodes from earlier antenna repairs on it, and
# the pin saw 0.61 ns at ss. The long wire now ends at a cell input.
proc worst_load {net} {
  set worst 0.0
  set worst_iterm ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin slew_max] > $worst} {
      set worst [get_property $pin slew_max]
      set worst_iterm $iterm
    }
  }
  list $worst $worst_iterm
}

set changed {}
set sram_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [worst_load $net] slew load
  if {$slew <= 0.45 || ![[[$load getInst] getMaster] isBlock]} {
    continue
  }
  set box [$load getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set pins [list [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      lassign [$inst getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) < 50 * $micron} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  lassign [clear_of_macros $pin_x $pin_y] x y
  incr sram_buffers
  puts [format "%s: %.3f ns at %s/%s, buffer beside the pin with %d diodes" [$net getName] $slew \
    [[$load getInst] getName] [[$load getMTerm] getName] [expr {[llength $pins] - 1}]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins -buffer_name ecobuf_$sram_buffers \
    -net_name ecobuf_${sram_buffers}_net -location [list [expr {$x / $micron}] [expr {$y / $micron}]]
}
# insert_buffer appends a number to the names it is given.
foreach inst [$block getInsts] {
  if {[string match ecobuf_* [$inst getName]]} {
    dict set changed [$inst getName] 1
  }
}
puts "SRAM input nets buffered: $sram_buffers"

# Setup by sizing
# Each cell on the data path of an endpoint with less than 0.10 ns of setup slack at ss tries the
# larger drives of its own function from the cell list, and keeps the one that gives the endpoint
# the most slack, as long as no setup or hold figure of the whole block gets worse than it was or
# than the margin. Sizing keeps every net's extracted wires, so each try is judged on them. The
# margin covers what the flow's timer, with both corners loaded, reads apart from sign-off's.
set setup_margin 0.10
set hold_floor 0.06

proc larger_drives {master} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> family size]} {
    return {}
  }
  set cells {}
  foreach cell [get_lib_cells -quiet */${family}_*] {
    if {[regexp "^${family}_(\\d+)\$" [get_name $cell] -> drive] && $drive > $size && ![get_property $cell dont_use]} {
      dict set cells [get_name $cell] [get_property $cell area]
    }
  }
  dict keys [lsort -real -stride 2 -index 1 $cells]
}

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || $inst in $cells} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

set_case_analysis 0 [get_ports scan_en]
set resized 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  puts "sizing pass $pass: [llength $paths] endpoints under $setup_margin ns"
  if {![llength $paths]} {
    break
  }
  # Each sizing retimes the block, so a path is found again for each endpoint before use.
  set endpoints [lmap path $paths {get_full_name [get_property $path endpoint]}]
  set changes 0
  foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max] 0]
    if {[get_property $path slack] >= $setup_margin} {
      continue
    }
    foreach inst [path_cells $path] {
      set old [[$inst getMaster] getName]
      set setup_floor [expr {min([sta::worst_slack -max], $setup_margin)}]
      set hold_limit [expr {min([sta::worst_slack -min], $hold_floor)}]
      set best ""
      set best_slack [get_property [get_pins $endpoint] slack_max]
      foreach cell [larger_drives $old] {
        replace_cell [$inst getName] $cell
        set slack [get_property [get_pins $endpoint] slack_max]
        if {$slack > $best_slack + 0.002 && [sta::worst_slack -max] >= $setup_floor - 1e-4 &&
            [sta::worst_slack -min] >= $hold_limit - 1e-4} {
          set best $cell
          set best_slack $slack
        }
      }
      replace_cell [$inst getName] [expr {$best eq "" ? $old : $best}]
      if {$best ne ""} {
        incr changes
        dict set changed [$inst getName] 1
        puts [format "  %s %s -> %s: %s at %+.3f ns" [$inst getName] $old $best $endpoint $best_slack]
      }
    }
  }
  incr resized $changes
  if {!$changes} {
    break
  }
}
unset_case_analysis [get_ports scan_en]
puts "setup: $resized cells resized"
report_slack "sized"

# Hold
# The block keeps 50 ps of hold slack at every corner on top of the constraints' uncertainty.
# The electrical repair mends hold only under 30 ps, and the first build of commit 0fac59c left
# the window order's rotation at +0.036 ns at ff after it. Buffers go in with 80 ps of margin
# on the extracted wires, with scan_en free so that shift paths are mended too.
if {[sta::worst_slack -min] < 0.06} {
  set names {}
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  repair_timing -hold -hold_margin 0.08 -max_buffer_percent 1
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
      dict set changed [$inst getName] 1
    }
  }
  report_slack "hold repaired"
}

# Poly cut spacing
# An o21ai_0 that abuts an and2_0 on the and2_0's left, both in the same orientation, leaves
# their nitride poly cuts 0.16 um apart, under the 0.27 um of rule npc.2. Neither the placer nor
# the router sees that layer. Each such and2_0 moves by at least one site, and the stage stops if
# a pair is left once the cells are placed.
proc npc_pairs {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0}} {
      set box [$inst getBBox]
      dict set cells [list $master [$box xMin] [$box xMax] [$box yMin] [$inst getOrient]] $inst
    }
  }
  set pairs {}
  dict for {key inst} $cells {
    lassign $key master x_min x_max y orient
    if {$master ne "sky130_fd_sc_hd__and2_0"} {
      continue
    }
    # The and2_0's left is its right when the pair is mirrored in x
    foreach {side other} [list left [list sky130_fd_sc_hd__o21ai_0 * $x_min $y $orient] \
        right [list sky130_fd_sc_hd__o21ai_0 $x_max * $y $orient]] {
      if {($side eq "left") != ($orient in {R0 MX})} {
        continue
      }
      foreach match [dict keys $cells $other] {
        lappend pairs [list [dict get $cells $match] $inst $side]
      }
    }
  }
  return $pairs
}

set pairs [npc_pairs]
foreach pair $pairs {
  lassign $pair neighbour inst side
  # set_placement_padding -instances, given the database's own instance
  dpl::set_padding_inst $inst [expr {$side eq "left"}] [expr {$side eq "right"}]
  dict set changed [$inst getName] 1
  puts "poly cut spacing: [$inst getName] (and2_0) moves off [$neighbour getName] (o21ai_0)"
}
puts "poly cut spacing: [llength $pairs] and2_0 cells to move"

# Placement and routing
# Only the new and resized cells move: the others are locked around the legalizer. A resized
# cell's pins differ from the old cell's, so its nets lose their wires even where it stays.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
if {[llength [npc_pairs]]} {
  utl::error FLW 50 "[llength [npc_pairs]] and2_0 cells still abut an o21ai_0 on their left"
}
estimate_parasitics -placement
global_route -end_incremental -congestion_report_file $work/reports/5_7_eco_congestion.rpt
global_connect
clear_changed_nets $before
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
route_open_nets 5_7_eco
write_routed 5_7_eco $start
