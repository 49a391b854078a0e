# Clock trees, branch balancing and timing repair
set start [clock seconds]
source flow/setup.tcl
source flow/route_procs.tcl
read_db $build/3_place.odb
read_constraints flow/sdc/func.sdc
restrict_cells
set_routing
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Clock gates
# Every gate drives the root buffer of its own subtree. The wrapper's drive-1 root gate gave
# 1.2 ns of slew there at the slow corner, so every gate is raised to drive 4.
set strong_gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
    $inst swapMaster $strong_gate
  }
}

# Gate copies by region
# A gate whose registers lie in two regions, such as the survivor capture gate with registers
# beside both survivor rows, drove one tree over both, and every other branch was padded up to
# its late end. Such a gate is copied for each region, on the same enable and test enable.
# The root gate keeps only the other gates and hands its own registers to copies by region
# of at most 600 um, so that its net is the top of one tree. It stays where placement holds
# it, at the core's centre above the clk pin; the last gates of its enable logic join it below
# (Root gate enable). Its copies stand beside it and share its feed from the pin. In release
# 1.1 they stood at their regions' centres on the always-on tree, which then crossed the die
# and drew 1.43 mW with the core idle, against 1.02 mW in release 1.0.
proc is_clock_gate {inst} {
  string match "*dlclkp*" [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![is_clock_gate $inst]}
}

proc centre {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1] / double([llength $members])}]
    set y [expr {$y + [lindex $member 2] / double([llength $members])}]
  }
  list $x $y
}

# Splits at the widest gap between registers when it exceeds the gap, then halves any group
# wider than the span, both in microns.
proc regions {members gap span} {
  global micron
  if {[llength $members] < 2} {
    return [list $members]
  }
  set best_gap 0
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $members]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set step [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$step > $best_gap} {
        set best_gap $step
        set cut [list $axis $index]
      }
    }
  }
  if {$best_gap > $gap * $micron} {
    lassign $cut axis index
    set sorted [lsort -integer -index $axis $members]
    return [concat [regions [lrange $sorted 0 [expr {$index - 1}]] $gap $span] \
      [regions [lrange $sorted $index end] $gap $span]]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height > $span * $micron} {
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [regions [lrange $sorted 0 [expr {$half - 1}]] $gap $span] \
      [regions [lrange $sorted $half end] $gap $span]]
  }
  return [list $members]
}

set root [$block findInst u_root_gate.u_icg]
set root_copies {}
set gate_copies 0
set moved_gates 0
set clock_gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend clock_gates $inst
  }
}
# Gates that drive other gates go last, once those stand at their registers.
set upper {}
foreach gate $clock_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [is_clock_gate [$iterm getInst]]} {
      lappend upper $gate
      break
    }
  }
}
foreach gate [concat [lmap gate $clock_gates {expr {$gate in $upper ? [continue] : $gate}}] $upper] {
  set output [[$gate findITerm GCLK] getNet]
  set flops {}
  set gates {}
  set macros 0
  foreach iterm [$output getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[is_flop $inst]} {
      lassign [$inst getLocation] x y
      lappend flops [list $iterm $x $y]
    } elseif {[is_clock_gate $inst]} {
      lassign [$inst getLocation] x y
      lappend gates [list $iterm $x $y]
    } else {
      incr macros
    }
  }
  if {$macros || ![llength $flops]} {
    continue
  }
  set groups [regions $flops 150 [expr {[llength $gates] ? 600 : 1e6}]]
  set keep [expr {[llength $gates] ? {} : [lindex $groups 0]}]
  set copies [expr {[llength $gates] ? $groups : [lrange $groups 1 end]}]
  foreach group $copies {
    incr gate_copies
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_region$gate_copies]
    set net [odb::dbNet_create $block [$gate getName]_region${gate_copies}_clk]
    $net setSigType CLOCK
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    if {$gate eq $root} {
      lassign [$root getLocation] x y
      lappend root_copies $copy
    } else {
      lassign [clear_of_macros {*}[centre $group]] x y
    }
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
  }
  if {[llength $gates]} {
    continue
  }
  lassign [clear_of_macros {*}[centre $keep]] x y
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  incr moved_gates
}
puts "clock gates: $moved_gates placed at their registers, $gate_copies copies by region"
global_connect
detailed_placement

# Trees
# The builder's own latency balancing treats the clock gates like macros. It put 124 delay
# buffers ahead of the always-on registers and left them about 1 ns behind the gated ones, so
# it is off and the branches are balanced below. Each SRAM clock pin is the only load of its own port gate, so the macros
# already hang on the register tree through their gates.
# The builder moves each clock gate to the centre of its sinks, so the root gate and its copies
# are held where they stand while it runs.
foreach gate [concat $root $root_copies] {
  $gate setPlacementStatus FIRM
}
# The clock buffers are kept from the resizer in every stage (Clock buffers and inverters, in the
# shared set-up), so they are released for the builder alone.
unset_dont_use [clock_cells]
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_insertion_delay
set_dont_use [clock_cells]
foreach gate [concat $root $root_copies] {
  $gate setPlacementStatus PLACED
}

# SRAM clock pins
# The builder leaves a net with one sink as it is, so each macro's gate drove its clock pin
# over a long wire, with up to 0.68 ns of slew at the slow corner. A buffer at the pin keeps
# that edge sharp.
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {clk0 clk1} {
    set box [[$inst findITerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    insert_clock_buffer sky130_fd_sc_hd__clkbuf_8 clkmacro [list $x $y] -load_pins [get_pins [$inst getName]/$name]
    incr macro_buffers
  }
}

# Clock port wires
# The clock pins stand on the south edge, far from the root buffers that the builder puts at
# their trees' centres, and the clk wire reached 0.57 ns of slew at the slow corner once routed.
# Each port gets repeaters at most 400 um apart on the way to its loads. The builder's own
# repair_clock_nets buffers every long clock wire and put 1.7 ns more on some branches.
set port_repeaters 0
foreach name {clk cfg_clk} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set load_x 0.0
  set load_y 0.0
  set loads [$net getITerms]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set load_x [expr {$load_x + $x / double([llength $loads])}]
    set load_y [expr {$load_y + $y / double([llength $loads])}]
  }
  set length [expr {(abs($load_x - $port_x) + abs($load_y - $port_y)) / $micron}]
  set count [expr {int(ceil($length / 400.0)) - 1}]
  for {set index $count} {$index >= 1} {incr index -1} {
    set fraction [expr {$index / double($count + 1)}]
    set x [expr {$port_x + $fraction * ($load_x - $port_x)}]
    set y [expr {$port_y + $fraction * ($load_y - $port_y)}]
    incr port_repeaters
    insert_clock_buffer sky130_fd_sc_hd__clkbuf_16 clkport [list $x $y] -net [get_nets [[$bterm getNet] getName]]
  }
  puts [format "%s port: %.0f um to its loads, %d repeaters" $name $length $count]
}

# Root gate from the pin
# The builder hangs the root gate on a leaf of the clk port's own tree, which it centres on the
# always-on registers, so the clock ran about 2.3 mm of wire to a gate 900 um from the pin. The
# gate and its copies are fed from the pin instead, through repeaters at most 300 um apart.
set root_clock [$root findITerm CLK]
set leaf [$root_clock getNet]
$root_clock disconnect
set leaf_loads [lmap iterm [$leaf getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
if {![llength $leaf_loads]} {
  remove_clock_buffer [[net_driver $leaf] getInst]
}
set port_net [[$block findBTerm clk] getNet]
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
lassign [$root getLocation] root_x root_y
set length [expr {(abs($root_x - $port_x) + abs($root_y - $port_y)) / $micron}]
set count [expr {max(1, int(ceil($length / 300.0)) - 1)}]
set net $port_net
set clock_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
for {set index 1} {$index <= $count} {incr index} {
  set fraction [expr {$index / double($count + 1)}]
  set repeater [odb::dbInst_create $block $clock_master clkroot_$index]
  $repeater setLocation [expr {round($port_x + $fraction * ($root_x - $port_x))}] \
    [expr {round($port_y + $fraction * ($root_y - $port_y))}]
  $repeater setPlacementStatus PLACED
  [$repeater findITerm A] connect $net
  set net [odb::dbNet_create $block clkroot_${index}_net]
  $net setSigType CLOCK
  [$repeater findITerm X] connect $net
}
$root_clock connect $net
foreach copy $root_copies {
  set copy_clock [$copy findITerm CLK]
  set leaf [$copy_clock getNet]
  $copy_clock disconnect
  $copy_clock connect $net
  # Buffers of the clk tree left driving nothing go, up to the first net with other loads
  while {1} {
    set leaf_loads [lmap iterm [$leaf getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set leaf_driver [net_driver $leaf]
    if {[llength $leaf_loads] || $leaf_driver eq "" || [llength [$leaf getBTerms]]} {
      break
    }
    set buffer [$leaf_driver getInst]
    set empty $leaf
    set leaf [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $empty
  }
}
puts [format "root gate: %.0f um from the clk pin, %d repeaters, %d copies beside it" $length $count \
  [llength $root_copies]]
global_connect

# Sink groups
# Bisects a set of sinks along its longer side until each group fits in a box of the given
# half-perimeter, in microns, and has at most 16 sinks.
proc sink_groups {members limit} {
  global micron
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] == 1 || ($width + $height <= $limit * $micron && [llength $members] <= 16)} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [sink_groups [lrange $sorted $half end] $limit]
}

# One clock buffer at the centre of each group of pins
proc buffer_groups {pins limit prefix} {
  global micron
  set members {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    lappend members [list $pin $x $y]
  }
  foreach group [sink_groups $members $limit] {
    set x 0.0
    set y 0.0
    foreach member $group {
      set x [expr {$x + [lindex $member 1] / double([llength $group])}]
      set y [expr {$y + [lindex $member 2] / double([llength $group])}]
    }
    incr ::group_buffers
    insert_clock_buffer sky130_fd_sc_hd__clkbuf_8 $prefix [list $x $y] -load_pins [lmap member $group {lindex $member 0}]
  }
}

# Long leaves
# Registers below one gate can sit far apart, beside both survivor rows, and the builder then
# gives a leaf buffer a few sinks spread over up to 0.7 mm, which reached 250 ps of clock slew at
# the typical corner against 150. Every sink of such a leaf moves to a buffer of its own group.
# The other leaves of the same tree get one such level too, so that the tree's registers stay
# level with each other.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match "*dlclkp*" [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
set leaf_nets {}
set long_trees {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set pins {}
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set flop [expr {[$master isSequential] && ![string match "*dlclkp*" [$master getName]]}]
    if {!$flop && ![string match "clkload*" [$inst getName]]} {
      set leaf 0
      break
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  if {!$leaf || ![llength $pins]} {
    continue
  }
  set root [tree_root $net]
  dict lappend leaves $root $pins
  dict lappend leaf_nets $root $net
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > 300 * $micron} {
    dict set long_trees $root 1
  }
}

set group_buffers 0
set long_leaves 0
foreach root [dict keys $long_trees] {
  foreach pins [dict get $leaves $root] {
    buffer_groups $pins 150 clkgroup
    incr long_leaves
  }
}
puts "trees with long leaves: [dict size $long_trees], $long_leaves leaves regrouped with $group_buffers buffers"

# A leaf driver can still be far from some of its new group buffers: the survivor capture tree
# drove them up to 960 um away, with 0.56 ns of slew at their inputs at the slow corner. In a
# tree where any leaf driver is over 450 um from one of its group buffers, every leaf gets a
# second level, one buffer for each group of group buffers within 400 um, placed halfway from
# the leaf driver to the group's centre.
proc driver_reach {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks [$iterm getInst]
    }
  }
  lassign [$driver getLocation] driver_x driver_y
  set reach 0
  foreach inst $sinks {
    lassign [$inst getLocation] x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  return $reach
}

set relay_buffers 0
foreach root [dict keys $long_trees] {
  set reach 0
  foreach net [dict get $leaf_nets $root] {
    set reach [expr {max($reach, [driver_reach $net])}]
  }
  puts [format "tree %s: group buffers up to %.0f um from their leaf driver" $root [expr {$reach / $micron}]]
  if {$reach <= 450 * $micron} {
    continue
  }
  foreach net [dict get $leaf_nets $root] {
    set driver ""
    set members {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend members [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $x $y]
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach group [sink_groups $members 400] {
      set x 0.0
      set y 0.0
      foreach member $group {
        set x [expr {$x + [lindex $member 1] / double([llength $group])}]
        set y [expr {$y + [lindex $member 2] / double([llength $group])}]
      }
      incr relay_buffers
      insert_clock_buffer sky130_fd_sc_hd__clkbuf_16 clkrelay \
        [list [expr {($x + $driver_x) / 2.0}] [expr {($y + $driver_y) / 2.0}]] \
        -load_pins [lmap member $group {lindex $member 0}]
    }
  }
}

detailed_placement
# The early gate clocks that the constraints give placement make way for the built tree.
unset_clock_latency [get_pins *u_icg/CLK]
unset_clock_latency [get_pins *u_icg/GCLK]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Long clock nets
# The port gates stand beside their macros, so a few upper nets of the core tree reach gates over
# 1 mm apart, with up to 0.3 ns of slew at the typical corner and over the 0.5 ns limit at the
# slow one. A net whose sinks see more than 0.35 ns at the slow corner gets a buffer for each
# distant group of clock gates on either side of its driver. Each gate heads branches that are balanced afterwards, so the added level
# costs no skew, while a buffer inside one branch would.
set reach_buffers 0
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getITerms] eq ""} {
    continue
  }
  set worst 0.0
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$driven && $worst > 0.35} {
    lappend slow_nets $net
  }
}
foreach net $slow_nets {
  set gates [lmap iterm [$net getITerms] {expr {[is_clock_gate [$iterm getInst]] ? $iterm : [continue]}}]
  incr reach_buffers [split_clock_net $net $gates sky130_fd_sc_hd__clkbuf_16 clkreach]
}
puts "long clock nets: [llength $slow_nets], $reach_buffers buffers added"
detailed_placement
estimate_parasitics -placement

# Branches
# A branch is a group of flip-flops below one clock gate, or directly below a clock port, that
# hang from one tap. The tap is the highest net that leads to them alone, where delay can be
# added without moving any other sink. The root gate's registers share the upper levels of
# the core tree with the other gates, so they form several branches.

# Nets from a sink up to its gate or port, and the name of that gate or port
proc clock_path {iterm} {
  set nets {}
  while {1} {
    set net [$iterm getNet]
    lappend nets $net
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list [$net getName] $nets]
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return [list [$inst getName] $nets]
    }
    set iterm [$inst findITerm A]
  }
}

proc find_branches {} {
  global block
  set flops {}
  set cones {}
  set paths {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach name {clk0 clk1} {
        lassign [clock_path [$inst findITerm $name]] root nets
        foreach net $nets {
          dict set cones $net macro 1
        }
      }
    } elseif {[is_clock_gate $inst]} {
      lassign [clock_path [$inst findITerm CLK]] root nets
      foreach net $nets {
        dict set cones $net "gate [$inst getName]" 1
      }
    } elseif {[$master isSequential]} {
      set iterm [$inst findITerm CLK]
      lassign [clock_path $iterm] root nets
      dict lappend flops $root [$inst getName]
      dict lappend paths $root $nets
      foreach net $nets {
        dict set cones $net $root 1
      }
    }
  }

  set branches {}
  set shared {}
  dict for {root path_list} $paths {
    foreach nets $path_list name [dict get $flops $root] {
      set tap ""
      foreach net $nets {
        if {[dict keys [dict get $cones $net]] ne [list $root]} {
          break
        }
        set tap $net
      }
      if {$tap eq ""} {
        dict lappend shared $root $name
      } else {
        dict lappend branches [$tap getName] $name
      }
    }
  }
  return [list $branches $shared]
}

# Mean late arrival of a branch, which with both corners loaded is the slow corner's
proc branch_arrival {names} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [get_property [get_pins $name/CLK] arrival_max_rise]}]
  }
  expr {$total / [llength $names]}
}

# Delay cells that make up a shortfall at the slow corner, from their delay there into one
# nearby load, rounded up so that a branch does not overshoot
proc delay_cells {shortfall} {
  set cells {}
  foreach {cell delay} {clkdlybuf4s50_1 0.90 clkdlybuf4s25_1 0.55 clkdlybuf4s15_1 0.40 clkbuf_2 0.24 clkbuf_1 0.16} {
    while {$shortfall >= $delay} {
      lappend cells sky130_fd_sc_hd__$cell
      set shortfall [expr {$shortfall - $delay}]
    }
  }
  return $cells
}

# The cell goes beside the loads, so it drives a short wire. A branch below a clock gate is
# delayed ahead of the gate, so that the gate's enable check moves with its registers, and a
# tap with several loads at the input of its driver, to keep the loads on their own buffer.
proc add_delay {net cell} {
  global block
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver ne "" && [is_clock_gate [$driver getInst]]} {
    set loads [list [[$driver getInst] findITerm CLK]]
  } elseif {$driver ne "" && [llength $loads] > 1} {
    set loads [list [[$driver getInst] findITerm A]]
  }
  set x 0.0
  set y 0.0
  set pins {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x / double([llength $loads])}]
    set y [expr {$y + $load_y / double([llength $loads])}]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  incr ::delay_count
  insert_clock_buffer $cell clkdelay [list $x $y] -load_pins $pins
}

# Clock port above a net, through buffers and gates
proc clock_port {net} {
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    set input [expr {[is_clock_gate $inst] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  $net getName
}

# Balancing
# Every branch of both clocks is brought up to the latest one, first by a common chain on the
# port of a clock whose branches are all early, then by a chain at each branch's tap. The
# configuration tree is about a tenth of the core tree, so most of its latency is such a chain.
set delay_count 0
lassign [find_branches] branches shared

# Registers that share a leaf net with clock gates get a buffer of their own, which makes a tap.
set split 0
dict for {root names} $shared {
  set by_net {}
  foreach name $names {
    dict lappend by_net [[[$block findInst $name] findITerm CLK] getNet] [get_pins $name/CLK]
  }
  dict for {net pins} $by_net {
    buffer_groups $pins 150 clkbranch
    incr split
  }
}
if {$split} {
  estimate_parasitics -placement
}

# Clock slew
# Every clock net is held to 0.35 ns at the slow corner on placement estimates, which keeps the
# routed nets inside the 0.5 ns limit. The repairs after routing mend data nets alone, and in
# a trial tree one long branch net reached 0.59 ns once routed. A driver below clkbuf_16 is
# raised to it first, and a net that is still slow is split: a leaf into groups of its
# registers, an upper net by the side of its driver that its sinks lie on.
proc slow_clock_nets {limit} {
  global block
  estimate_parasitics -placement
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [net_driver $net] eq ""} {
      continue
    }
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [get_property $pin slew_max] > $worst} {
        set worst [get_property $pin slew_max]
        set worst_pin [get_full_name $pin]
      }
    }
    if {$worst > $limit} {
      lappend nets [list $net $worst $worst_pin]
    }
  }
  return $nets
}

set strong_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set slew_fixes 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set slow [slow_clock_nets 0.35]
  puts "clock slew pass $pass: [llength $slow] nets over 0.35 ns at the slow corner"
  if {![llength $slow]} {
    break
  }
  foreach entry $slow {
    lassign $entry net worst pin
    set driver [[net_driver $net] getInst]
    set master [[$driver getMaster] getName]
    puts [format "  %s %.3f ns at %s, driven by %s (%s)" [$net getName] $worst $pin [$driver getName] $master]
    if {[regexp {clkbuf_(1|2|4|8)$} $master]} {
      $driver swapMaster $strong_buffer
      incr slew_fixes
      continue
    }
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set leaf 1
    foreach iterm $sinks {
      if {![is_flop [$iterm getInst]]} {
        set leaf 0
      }
    }
    if {$leaf} {
      buffer_groups [lmap iterm $sinks {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
        150 clkslew
      incr slew_fixes
      continue
    }
    # Each group of slow sinks gets a buffer halfway from the driver.
    lassign [$driver getLocation] driver_x driver_y
    set members {}
    foreach iterm $sinks {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > 0.35} {
        lassign [[$iterm getInst] getLocation] x y
        lappend members [list $pin $x $y]
      }
    }
    # A fix upstream in this pass can already have brought every sink under the limit.
    if {![llength $members]} {
      continue
    }
    foreach group [sink_groups $members 150] {
      lassign [centre $group] x y
      insert_clock_buffer sky130_fd_sc_hd__clkbuf_16 clkslew \
        [list [expr {($x + $driver_x) / 2.0}] [expr {($y + $driver_y) / 2.0}]] \
        -load_pins [lmap member $group {lindex $member 0}]
      incr slew_fixes
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "clock slew: $slew_fixes drivers raised or nets split"
lassign [find_branches] branches shared
set ports {}
foreach tap [dict keys $branches] {
  dict lappend ports [clock_port [$block findNet $tap]] $tap
}

for {set round 1} {$round <= 12} {incr round} {
  set arrivals {}
  dict for {tap names} $branches {
    dict set arrivals $tap [branch_arrival $names]
  }
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  set added 0

  set held {}
  dict for {port taps} $ports {
    set latest [tcl::mathfunc::max {*}[lmap tap $taps {dict get $arrivals $tap}]]
    set cells [delay_cells [expr {$target - $latest}]]
    if {[llength $cells]} {
      foreach cell $cells {
        add_delay [$block findNet $port] $cell
      }
      lappend held {*}$taps
      incr added
    }
  }

  dict for {tap names} $branches {
    set cells [delay_cells [expr {$target - [dict get $arrivals $tap]}]]
    if {$tap in $held || ![llength $cells]} {
      continue
    }
    foreach cell $cells {
      add_delay [$block findNet $tap] $cell
    }
    incr added
  }

  if {$round == 1} {
    puts "latest branches before balancing:"
    foreach {tap arrival} [lrange [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0 15] {
      puts [format "  %-50s %3d registers %.3f ns" $tap [llength [dict get $branches $tap]] $arrival]
    }
  }
  puts [format "balancing round %d: latest branch %.3f ns, earliest %.3f ns, %d chains extended" \
    $round $target [tcl::mathfunc::min {*}[dict values $arrivals]] $added]
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}

# Root gate enable
# The root gate stands at the core's centre above the clk pin, and its enable is checked against
# its own early clock, about 4 ns ahead of the registers that launch the enable. The placer saw
# ideal clocks and put the last gates of the enable logic in the west, beside inputs with over
# 4 ns of slack, so in run 19 the critical input from the output stream in the east ran about
# 1.8 mm west and then 0.9 mm back east to the gate (setup +0.243 ns at the slow corner in
# sign-off). Walking back from the gate along the worst path, each logic cell whose other inputs
# have at least 1.5 ns more slack than that path moves to the gate, up to the first cell that
# does not, and the repeaters on that stretch are taken out, so that repair_design buffers the
# new wires along their new course.
proc is_repeater {inst} {
  regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]
}

proc gather_enable_logic {gate_pin room} {
  set path [lindex [find_timing_paths -to [get_pins $gate_pin] -path_delay max] 0]
  set slack [get_property $path slack]
  # Cells of the path with the input pin that the path uses, from its end back to its start
  set cells {}
  set input ""
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    if {[$iterm isInputSignal]} {
      set input [$iterm getMTerm]
    } elseif {[$iterm isOutputSignal] && $input ne ""} {
      set cells [linsert $cells 0 [list $inst $input]]
      set input ""
    }
  }
  set moved {}
  set repeaters {}
  set pending {}
  foreach entry $cells {
    lassign $entry inst input
    if {[[$inst getMaster] isSequential]} {
      break
    }
    if {[is_repeater $inst]} {
      lappend pending $inst
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getMTerm] eq $input || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slack_max] < $slack + $room} {
        set free 0
      }
    }
    if {!$free} {
      if {[llength $moved]} {
        lappend repeaters {*}$pending
      }
      break
    }
    lappend repeaters {*}$pending
    set pending {}
    lappend moved $inst
  }
  list $slack $moved $repeaters
}

set root_gate [$block findInst u_root_gate.u_icg]
lassign [gather_enable_logic u_root_gate.u_icg/GATE 1.5] enable_slack enable_cells enable_repeaters
lassign [$root_gate getLocation] root_x root_y
foreach inst $enable_cells {
  lassign [$inst getLocation] x y
  puts [format "root gate enable: %s (%s) moved from (%.0f, %.0f) um to the gate" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / $micron}] [expr {$y / $micron}]]
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus PLACED
}
# The netlist keeps its module hierarchy, so the resizer takes the repeaters out. Its command
# strips every buffer in the design when given no name, hence the guard.
set repeater_names [lmap inst $enable_repeaters {$inst getName}]
if {[llength $repeater_names]} {
  remove_buffers {*}$repeater_names
}
puts [format "root gate enable: worst path %.3f ns before, %d logic cells moved, %d repeaters taken out" \
  $enable_slack [llength $enable_cells] [llength $enable_repeaters]]
detailed_placement
estimate_parasitics -placement

# Data nets
# Larger clock gates and the moved registers leave a few enable and scan-enable nets over the
# slew and capacitance limits, and the root gate's enable logic has new long wires.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# Timing with the trees
# Port budgets count from the registers' mean arrival, so the constraints are read again once
# the trees are balanced.
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc
estimate_parasitics -placement

# Repair
# Setup is repaired at the slow corner with scan_en held low, as in functional use. Free, it
# reaches the root clock gate, which stands ahead of every delay chain at about 1.5 ns of
# latency, and misses by 3.7 ns against a budget that counts from the registers' mean arrival. Hold is
# repaired at the fast corner with scan_en free again, so that shift paths are repaired too,
# and with 50 ps of margin beyond the constraints' uncertainty for extracted wires.
set_case_analysis 0 [get_ports scan_en]
puts [format "before setup repair: wns %.3f tns %.3f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -corner slow -group_path_count 20 -format end
repair_timing -setup -setup_margin 0.0

unset_case_analysis [get_ports scan_en]
puts [format "before hold repair: wns %.3f tns %.3f" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay min -corner fast -group_path_count 20 -format end
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10

# Legal placement
detailed_placement

# Trim
# Repair and legalization spread the delay chains, and some branches ended up to 0.3 ns later
# than the rest. A branch more than 0.15 ns after its clock's mean at the slow corner loses the
# delay cell of its chain that brings it nearest the mean.
# Delay cells above a tap that drive nothing else, up to the first net with other loads
proc chain_cells {net} {
  set cells {}
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {[string match "clkdelay_*" [$inst getName]]} {
      lappend cells $inst
    }
    set input [expr {[is_clock_gate $inst] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
    if {[llength [$net getITerms]] != 2} {
      break
    }
  }
  return $cells
}


estimate_parasitics -placement
set cell_delays {clkdlybuf4s50_1 0.90 clkdlybuf4s25_1 0.55 clkdlybuf4s15_1 0.40 clkbuf_2 0.24 clkbuf_1 0.16}
set clock_means {}
foreach clock {clk cfg_clk} {
  set names {}
  dict for {tap members} $branches {
    if {[clock_port [$block findNet $tap]] eq $clock} {
      lappend names {*}$members
    }
  }
  dict set clock_means $clock [branch_arrival $names]
}
set trimmed 0
dict for {tap names} $branches {
  set net [$block findNet $tap]
  set excess [expr {[branch_arrival $names] - [dict get $clock_means [clock_port $net]]}]
  if {$excess <= 0.15} {
    continue
  }
  set best ""
  set best_error $excess
  foreach cell [chain_cells $net] {
    set delay [dict get $cell_delays [regsub {sky130_fd_sc_hd__} [[$cell getMaster] getName] {}]]
    if {abs($excess - $delay) < $best_error} {
      set best $cell
      set best_error [expr {abs($excess - $delay)}]
    }
  }
  if {$best ne ""} {
    puts [format "branch %s is %+.3f ns from its clock's mean: %s taken out" $tap $excess [$best getName]]
    remove_clock_buffer $best
    incr trimmed
  }
}
if {$trimmed} {
  detailed_placement
}

check_placement -verbose
global_connect
check_constraints

# Report
# Setup and hold are reported as in functional use, with scan_en held low, and hold once more
# with it free.
estimate_parasitics -placement
set hold_free [sta::worst_slack -min]
set_case_analysis 0 [get_ports scan_en]
report_stage 4_cts
set report $work/reports/4_cts.txt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 3 >> $report
}
set arrivals {}
dict for {tap names} $branches {
  dict set arrivals $tap [branch_arrival $names]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
set channel [open $report a]
foreach line [list \
    [format "hold worst slack with scan_en free %.3f" $hold_free] \
    [format "branch means at the slow corner (late): %.3f to %.3f ns over %d branches, %d delay cells" \
      $earliest $latest [dict size $arrivals] $delay_count] \
    [format "run time %d s" [expr {[clock seconds] - $start}]]] {
  puts $line
  puts $channel $line
}
close $channel

write_db $build/4_cts.odb
