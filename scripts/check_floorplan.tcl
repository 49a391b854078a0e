# Floorplan and scan targets on a placed database (openroad -exit scripts/check_floorplan.tcl)
# Inputs: CHECK_ODB, CHECK_SETUP (the flow's setup file), RESET_SYNC_LIST and, optionally,
# CHECK_UTILIZATION (the target, 45 by default).

set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization: cells, taps and macros over the core
set target [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : 45.0}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
# Scan flops, taps and repair buffers add a few points to the floorplan's figure.
verdict utilization [expr {$utilization >= $target - 2.0 && $utilization <= $target + 6.0}] \
  [format "%.1f%% of the core (target %.0f%%, allowed %.0f to %.0f)" $utilization $target \
    [expr {$target - 2.0}] [expr {$target + 6.0}]]

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - 1.6) <= 0.016}] \
  [format "die %.1f x %.1f um, ratio %.3f (1.6 within 1%%)" [um [$die dx]] [um [$die dy]] $ratio]

# Macros and the faces that carry their pins
# A face is taken from the LEF pin shapes that touch the macro's outline, in the master's frame.
proc master_faces {master} {
  set faces [dict create]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] <= 0} { dict lappend faces S [$mterm getName] }
        if {[$box yMax] >= $height} { dict lappend faces N [$mterm getName] }
        if {[$box xMin] <= 0} { dict lappend faces W [$mterm getName] }
        if {[$box xMax] >= $width} { dict lappend faces E [$mterm getName] }
      }
    }
  }
  return $faces
}

proc oriented {face orient} {
  set flips [dict create R0 {} MX {N S S N} MY {E W W E} R180 {N S S N E W W E}]
  set map [dict get $flips $orient]
  return [expr {[dict exists $map $face] ? [dict get $map $face] : $face}]
}

proc face_of {inst pattern} {
  set faces {}
  dict for {face pins} [master_faces [$inst getMaster]] {
    if {[lsearch -regexp $pins $pattern] >= 0} {
      lappend faces [oriented $face [$inst getOrient]]
    }
  }
  return [lsort -unique $faces]
}

# Survivor macros: ceil(6P/8), from the top module's NUM_PHASES unless CHECK_PHASES gives P
if {[info exists ::env(CHECK_PHASES)]} {
  set phases $::env(CHECK_PHASES)
} else {
  set fp [open rtl/kvtr_engine.sv]
  set found [regexp {parameter\s+int\s+NUM_PHASES\s*=\s*(\d+)} [read $fp] -> phases]
  close $fp
  if {!$found} {
    error "no NUM_PHASES default in rtl/kvtr_engine.sv"
  }
}
set survivor_count [expr {(6 * $phases + 7) / 8}]
set survivors {}
for {set index 0} {$index < $survivor_count} {incr index} {
  lappend survivors u_sv$index
}
set top_row [lrange $survivors 0 [expr {($survivor_count + 1) / 2 - 1}]]
set bottom_row [lrange $survivors [expr {($survivor_count + 1) / 2}] end]

set macros [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[regexp {(^|\.)(u_(sb|sv|ro)\d*)\.u_mem$} [$inst getName] -> _ unit]} {
      dict set macros $unit $inst
    } else {
      lappend unnamed [$inst getName]
    }
  }
}
set expected_units [lsort [concat u_sb0 u_sb1 u_ro $survivors]]
verdict macros [expr {[lsort [dict keys $macros]] eq $expected_units && ![llength $unnamed]}] \
  "[dict size $macros] macros: [lsort [dict keys $macros]][expr {[llength $unnamed] ? ", unexpected $unnamed" : ""}] (P = $phases wants $expected_units)"

# Keep-outs: 40 um from the core edge on every face with pins
set worst 1e9
set offender ""
dict for {unit inst} $macros {
  set box [$inst getBBox]
  set room [dict create N [um [expr {[$core yMax] - [$box yMax]}]] S [um [expr {[$box yMin] - [$core yMin]}]] \
    E [um [expr {[$core xMax] - [$box xMax]}]] W [um [expr {[$box xMin] - [$core xMin]}]]]
  foreach face [dict keys [master_faces [$inst getMaster]]] {
    set distance [dict get $room [oriented $face [$inst getOrient]]]
    if {$distance < $worst} {
      set worst $distance
      set offender "$unit [oriented $face [$inst getOrient]]"
    }
  }
}
verdict edge_keepout [expr {$worst >= 40.0}] [format "closest pin face %.1f um from the core edge (%s), at least 40" $worst $offender]

# Spacing: 60 um between macros
set worst 1e9
set units [dict keys $macros]
foreach first $units {
  foreach second $units {
    if {$first >= $second} {
      continue
    }
    set a [[dict get $macros $first] getBBox]
    set b [[dict get $macros $second] getBBox]
    set gap_x [um [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
    set gap_y [um [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap < $worst} {
      set worst $gap
      set offender "$first-$second"
    }
  }
}
verdict macro_spacing [expr {$worst >= 60.0}] [format "closest pair %s, %.1f um apart, at least 60" $offender $worst]

# Orientations and faces
set expected [dict create u_sb0 R0 u_sb1 MX u_ro R0]
foreach unit $top_row {
  dict set expected $unit R0
}
foreach unit $bottom_row {
  dict set expected $unit MX
}
set wrong {}
dict for {unit orient} $expected {
  if {![dict exists $macros $unit] || [[dict get $macros $unit] getOrient] ne $orient} {
    lappend wrong $unit
  }
}
verdict orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? "wrong: $wrong" : "as planned"}]

set sb0 [dict get $macros u_sb0]
set sb1 [dict get $macros u_sb1]
set channel [um [expr {[[$sb1 getBBox] yMin] - [[$sb0 getBBox] yMax]}]]
set read_ok [expr {[face_of $sb0 {^dout1}] eq "N" && [face_of $sb1 {^dout1}] eq "S" && $channel >= 130.0 && $channel <= 170.0}]
verdict read_faces $read_ok [format "u_sb0 reads %s, u_sb1 reads %s, %.1f um apart (about 150)" \
  [face_of $sb0 {^dout1}] [face_of $sb1 {^dout1}] $channel]
set write_faces {}
set wanted {}
foreach unit $survivors {
  lappend write_faces [expr {[dict exists $macros $unit] ? [face_of [dict get $macros $unit] {^din0}] : "missing"}]
  lappend wanted [expr {$unit in $top_row ? "S" : "N"}]
}
verdict write_faces [expr {$write_faces eq $wanted}] "survivor write faces $write_faces (top row down, bottom row up)"

# Pin sides
proc side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return S }
  if {[$box yMax] >= [$die yMax]} { return N }
  if {[$box xMin] <= [$die xMin]} { return W }
  if {[$box xMax] >= [$die xMax]} { return E }
  return inside
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want [expr {[string match smp_* $name] ? "W" : [string match dec_* $name] ? "E" : "S"}]
  if {[side $bterm] ne $want} {
    lappend wrong "$name:[side $bterm]"
  }
}
verdict pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? "wrong: [lrange $wrong 0 9]" : "smp_* west, dec_* east, the rest south"}]

# Clock pins under the gap in the middle of the bottom survivor row, near the core's centre
set west [lindex $bottom_row [expr {([llength $bottom_row] + 1) / 2 - 1}]]
set east [lindex $bottom_row [expr {([llength $bottom_row] + 1) / 2}]]
set gap_x0 [[[dict get $macros $west] getBBox] xMax]
set gap_x1 [[[dict get $macros $east] getBBox] xMin]
set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set off_centre [expr {abs(($gap_x0 + $gap_x1) / 2.0 - $core_centre)}]
set placed {}
set inside [expr {$gap_x1 > $gap_x0 && $off_centre <= 0.05 * [$core dx]}]
foreach name {clk cfg_clk} {
  set box [[$block findBTerm $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set inside [expr {$inside && $x > $gap_x0 && $x < $gap_x1 && [side [$block findBTerm $name]] eq "S"}]
  lappend placed [format "%s %.1f" $name [um $x]]
}
verdict clock_pins $inside [format "%s, %s to %s gap %.1f to %.1f um, %.1f um from the core's centre (at most %.1f)" \
  [join $placed ", "] $west $east [um $gap_x0] [um $gap_x1] [um $off_centre] [um [expr {0.05 * [$core dx]}]]]

# Pins on the outline
# Signal pins lie inside the die with their outer edge on the outline. Supply straps only need
# to lie inside. Each signal pin opens an approach for its own net's wires: the pin's box grown
# by 2 um either way along its edge, from the outline to 1 um inside it or to the pin's inner
# end if that is deeper. The flow's keep-out leaves the router the same 2 um on the layers
# that cross the edge. A pin that crosses the outline still gets its approach, so that its
# wires are not reported twice.
set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set along [expr {2 * $margin}]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
set approaches [dict create]
set stray_pins {}
set pin_shapes 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      incr pin_shapes
      set reach [expr {max($die_x0 - $x0, $die_y0 - $y0, $x1 - $die_x1, $y1 - $die_y1)}]
      if {$reach > 0} {
        lappend stray_pins [format "%s %.3f um beyond the outline" [$bterm getName] [um $reach]]
      } elseif {!$supply && $reach < 0} {
        lappend stray_pins [format "%s %.3f um inside the outline" [$bterm getName] [um [expr {-$reach}]]]
      }
      if {$supply || [$bterm getNet] eq "NULL"} {
        continue
      }
      if {$x0 <= $die_x0} {
        set approach [list $die_x0 [expr {$y0 - $along}] [expr {max($x1, $die_x0 + $margin)}] [expr {$y1 + $along}]]
      } elseif {$x1 >= $die_x1} {
        set approach [list [expr {min($x0, $die_x1 - $margin)}] [expr {$y0 - $along}] $die_x1 [expr {$y1 + $along}]]
      } elseif {$y0 <= $die_y0} {
        set approach [list [expr {$x0 - $along}] $die_y0 [expr {$x1 + $along}] [expr {max($y1, $die_y0 + $margin)}]]
      } elseif {$y1 >= $die_y1} {
        set approach [list [expr {$x0 - $along}] [expr {min($y0, $die_y1 - $margin)}] [expr {$x1 + $along}] $die_y1]
      } else {
        continue
      }
      dict lappend approaches [[$bterm getNet] getName] $approach
    }
  }
}
verdict pin_boundary [expr {![llength $stray_pins]}] [expr {[llength $stray_pins] ? \
  "[llength $stray_pins] pin shapes off the outline: [join [lrange $stray_pins 0 4] {, }]" : \
  "$pin_shapes pin shapes inside the die, every signal pin on the outline"}]

# Signal wires near the outline
# The Tcl binding has no wire shape iterator, so the shapes are rebuilt from the wire decoder.
# The decoder cannot hand a patch rectangle to Tcl, so patches are read from the wire's raw
# operands (opcode 14 with three operands of opcode 11 after it).
set decoder [odb::dbWireDecoder]
proc wire_shapes {wire} {
  global decoder
  $decoder begin $wire
  set shapes {}
  set patches {}
  set patch_count 0
  set point {}
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 - 3 {
        # Path start
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set rule NULL
        set point {}
      }
      4 - 5 {
        # Segment from the last point
        set next [expr {$opcode == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}]
        if {[llength $next] == 2} {
          lappend next [expr {$width / 2}]
        }
        if {[llength $point] && [lrange $point 0 1] ne [lrange $next 0 1]} {
          lassign $point ax ay aext
          lassign $next bx by bext
          if {$ax > $bx || $ay > $by} {
            lassign [list $bx $by $bext $ax $ay $aext] ax ay aext bx by bext
          }
          set half [expr {$width / 2}]
          if {$ay == $by} {
            lappend shapes [list [$layer getName] [expr {$ax - $aext}] [expr {$ay - $half}] [expr {$bx + $bext}] [expr {$by + $half}]]
          } else {
            lappend shapes [list [$layer getName] [expr {$ax - $half}] [expr {$ay - $aext}] [expr {$bx + $half}] [expr {$by + $bext}]]
          }
        }
        set point $next
      }
      6 - 7 {
        # Via at the last point
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        set box [$via getBBox]
        lassign $point x y
        lappend shapes [list [$via getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        if {$rule ne "NULL"} {
          set layer_rule [[$rule getNonDefaultRule] getLayerRule $layer]
          if {$layer_rule ne "NULL"} {
            set width [$layer_rule getWidth]
          }
        }
        set point [list $x $y [expr {$width / 2}]]
      }
      8 {
        # Patch at the last point
        if {!$patch_count} {
          for {set index 0} {$index < [$wire length]} {incr index} {
            if {([$wire getOpcode $index] & 0x1f) == 14} {
              lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            }
          }
        }
        if {$patch_count >= [llength $patches]} {
          error "net [[$wire getNet] getName]: patch [expr {$patch_count + 1}] is not in the wire's operands"
        }
        lassign [lindex $patches $patch_count] dx0 dy0 dx1 dy1
        incr patch_count
        lassign $point x y
        lappend shapes [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      }
      11 {
        # Non-default width
        set rule [$decoder getRule]
        set width [$rule getWidth]
      }
    }
  }
  return $shapes
}

set wired_nets 0
set near 0
set exempt 0
set offenders {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr wired_nets
  set name [$net getName]
  set own [expr {[dict exists $approaches $name] ? [dict get $approaches $name] : {}}]
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape layer x0 y0 x1 y1
    set distance [expr {min($x0 - $die_x0, $y0 - $die_y0, $die_x1 - $x1, $die_y1 - $y1)}]
    if {$distance >= $margin} {
      continue
    }
    incr near
    # Each part of the shape within the margin must lie inside one approach of its own net.
    set pieces {}
    if {$x0 < $die_x0 + $margin} { lappend pieces [list $x0 $y0 [expr {min($x1, $die_x0 + $margin)}] $y1] }
    if {$x1 > $die_x1 - $margin} { lappend pieces [list [expr {max($x0, $die_x1 - $margin)}] $y0 $x1 $y1] }
    if {$y0 < $die_y0 + $margin} { lappend pieces [list $x0 $y0 $x1 [expr {min($y1, $die_y0 + $margin)}]] }
    if {$y1 > $die_y1 - $margin} { lappend pieces [list $x0 [expr {max($y0, $die_y1 - $margin)}] $x1 $y1] }
    set covered 1
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      set inside 0
      foreach approach $own {
        lassign $approach ax0 ay0 ax1 ay1
        if {$px0 >= $ax0 && $py0 >= $ay0 && $px1 <= $ax1 && $py1 <= $ay1} {
          set inside 1
          break
        }
      }
      set covered [expr {$covered && $inside}]
    }
    if {$covered} {
      incr exempt
    } else {
      lappend offenders [list $distance $name $layer $x0 $y0 $x1 $y1]
    }
  }
}
proc count_of {count noun} {
  return "$count $noun[expr {$count == 1 ? "" : "s"}]"
}
if {!$wired_nets} {
  puts [format "%-4s %-22s %s" -- edge_wires "no routed signal wires in this database, so only the pins are checked"]
} else {
  set worst {}
  foreach offender [lrange [lsort -integer -index 0 $offenders] 0 4] {
    lassign $offender distance name layer x0 y0 x1 y1
    lappend worst [format "%s %s (%.3f %.3f %.3f %.3f) %.3f um" $name $layer [um $x0] [um $y0] [um $x1] [um $y1] [um $distance]]
  }
  set nets [llength [lsort -unique [lmap offender $offenders {lindex $offender 1}]]]
  set detail [format "%s routed, %s within %.1f um of the outline, %d of them in their pin's approach" \
    [count_of $wired_nets "signal net"] [count_of $near shape] [um $margin] $exempt]
  if {[llength $offenders]} {
    append detail ", [count_of [llength $offenders] shape] of [count_of $nets net] outside it, closest: [join $worst {; }]"
  }
  verdict edge_wires [expr {![llength $offenders]}] $detail
}

# Scan chains, traced from scan_in to scan_out
# Buffers that repair put on a scan net are followed through.
proc reach {net} {
  set flops {}
  set ports {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend flops $inst
    } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lassign [reach $output] more_flops more_ports
        lappend flops {*}$more_flops
        lappend ports {*}$more_ports
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  return [list $flops $ports]
}

proc fed_by_synchronizer {iterm prefix depth} {
  set net [$iterm getNet]
  set source [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$source eq "NULL" || $depth == 0} {
    return 0
  }
  set inst [$source getInst]
  if {[regexp {__s?df} [[$inst getMaster] getName]]} {
    return [expr {[string first "$prefix." [$inst getName]] == 0}]
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [fed_by_synchronizer $input $prefix [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

set fp [open $::env(RESET_SYNC_LIST)]
set synchronizers [split [string trim [read $fp]] "\n"]
close $fp
set lengths {}
set bad_ends {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  set ends ""
  while {$net ne "NULL" && $length < 100000} {
    lassign [reach $net] flops ports
    if {[llength $flops] == 1} {
      set last [lindex $flops 0]
      incr length
      set net [[$last findITerm Q] getNet]
    } else {
      set ends [expr {[llength $flops] ? "fork" : $ports}]
      break
    }
  }
  if {[lsearch -exact $ends "scan_out\[$chain\]"] < 0} {
    set length "broken"
  }
  lappend lengths $length
  # A synchronizer's first stage is its flop with no flop of the same synchronizer in the
  # fan-in of D. Gates are traced back a few levels, because the flat netlist names them apart.
  if {$last ne ""} {
    foreach prefix $synchronizers {
      if {[string first "$prefix." [$last getName]] == 0 && ![fed_by_synchronizer [$last findITerm D] $prefix 4]} {
        lappend bad_ends [$last getName]
      }
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {__sdf} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set numbers [lsearch -all -inline -regexp $lengths {^\d+$}]
set balanced [expr {[llength $numbers] == 8 && [tcl::mathfunc::max {*}$numbers] - [tcl::mathfunc::min {*}$numbers] <= 1}]
set complete [expr {$balanced && [tcl::mathop::+ {*}$numbers] == $scan_flops}]
verdict scan_chains [expr {$complete && ![llength $bad_ends]}] \
  "lengths $lengths for $scan_flops scan flops[expr {[llength $bad_ends] ? ", ending on $bad_ends" : ""}]"

# Flip-flops without scan
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {__(df|edf)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {![llength $plain]}] "[llength $plain] flops without scan"

# Routing layers: signals and their pins on met1 to met4, supply pins on met5
set fp [open $::env(CHECK_SETUP)]
set setup [read $fp]
close $fp
set layers_ok [regexp -line {^\s*set_routing_layers\s+-signal\s+met1-met4\s+-clock\s+met\d-met4\s*$} $setup]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {(!$supply && $layer ni {met1 met2 met3 met4}) || ($supply && $layer ne "met5")} {
        lappend high "[$bterm getName]:$layer"
      }
    }
  }
}
verdict routing_layers [expr {$layers_ok && ![llength $high]}] \
  "[expr {$layers_ok ? "signals met1-met4 in the flow" : "the flow does not hold signals to met1-met4"}][expr {[llength $high] ? ", pins on [lsort -unique $high]" : ", pins in place"}]"

puts [expr {$failures ? "FAIL: $failures checks failed" : "PASS: floorplan and scan targets met"}]
exit [expr {$failures ? 1 : 0}]
