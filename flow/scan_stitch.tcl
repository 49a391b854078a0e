# Scan chains, stitched by location after global placement
# The flops are cut into eight strips from west to east with counts that differ by at most one.
# Each chain climbs the west half of its strip and comes down the east half, so both of its ends
# are near the south edge. A synchronizer's first stage is always followed by its own second
# stage, so no chain ends on it and it drives nothing else.

set block [ord::get_db_block]
set chain_count 8

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Scan flops and synchronizer pairs
set fp [open $build/reset_sync.txt]
set synchronizers [split [string trim [read $fp]] "\n"]
close $fp
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdfrtn_1"} {
      utl::error FLW 20 "[$inst getName]: falling-edge flops are not ordered for shift"
    }
    lappend flops $inst
  }
}
set follower [dict create]
foreach inst $flops {
  foreach prefix $synchronizers {
    if {[string first "$prefix." [$inst getName]] != 0} {
      continue
    }
    foreach iterm [[output_net $inst] getITerms] {
      set other [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [string first "$prefix." [$other getName]] == 0} {
        dict set follower $inst $other
      }
    }
  }
}
# Only a first stage keeps its follower: the second stage may drive further flops of its own.
foreach inst [dict keys $follower] {
  if {$inst in [dict values $follower]} {
    dict unset follower $inst
  }
}
set followers [dict values $follower]
set units {}
foreach inst $flops {
  if {$inst in $followers} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  lappend units [list {*}[centre $inst] $members]
}

# Strips of balanced length
set order {}
foreach unit [lsort -integer -index 0 $units] {
  lappend order {*}[lindex $unit 2]
}
set total [llength $order]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
set end -1
foreach size [lrange $sizes 0 end-1] {
  incr end $size
  set last [lindex $order $end]
  if {[dict exists $follower $last]} {
    # Move the next single flop in front of the pair, so the strip ends on it.
    set single [lindex $order [expr {$end + 2}]]
    set order [lreplace $order [expr {$end + 2}] [expr {$end + 2}]]
    set order [linsert $order $end $single]
  }
}

# Chains
set start 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [lindex $sizes $chain]
  set strip [lrange $order $start [expr {$start + $size - 1}]]
  incr start $size

  set strip_units {}
  set xs {}
  foreach inst $strip {
    if {$inst in $followers} {
      continue
    }
    set members [list $inst]
    if {[dict exists $follower $inst]} {
      lappend members [dict get $follower $inst]
    }
    lassign [centre $inst] x y
    lappend strip_units [list $x $y $members]
    lappend xs $x
  }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach unit $strip_units {
    if {[lindex $unit 0] < $middle} {
      lappend up $unit
    } else {
      lappend down $unit
    }
  }
  set path {}
  foreach unit [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]] {
    lappend path {*}[lindex $unit 2]
  }

  # Scan input, then each flop from the one before it
  set previous [$block findNet "scan_in\[$chain\]"]
  foreach inst $path {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # Scan output: the port buffer that held it low now repeats the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [$driver findITerm A] ne "NULL"} {
    set tie [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
  } else {
    if {$driver ne "NULL"} {
      [$driver findITerm LO] disconnect
    }
    set tie "NULL"
    $port disconnect
    $port connect $previous
  }
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set tie_cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tie
  }
  lappend lengths [llength $path]
}
utl::info FLW 21 "$total flops in $chain_count chains of [lsort -unique -integer $lengths]"

set fp [open $work/reports/scan_chains.txt w]
puts $fp "chains $chain_count"
puts $fp "lengths $lengths"
close $fp
