# Share of flip-flops behind a clock gate (openroad -exit scripts/gated_share.tcl)
# Inputs: GATED_ODB, and optionally GATED_MINIMUM (percent, 92 by default).

set minimum [expr {[info exists ::env(GATED_MINIMUM)] ? $::env(GATED_MINIMUM) : 92.0}]
read_db $::env(GATED_ODB)
set block [ord::get_db_block]

# Clock pin of a flip-flop, or the empty string for other cells
proc clock_pin {inst} {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match "*clkp*" [$master getName]]} {
    return ""
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] eq "CLK"} {
      return $term
    }
  }
  return ""
}

# Walk from a clock pin back through buffers and inverters to a gate or a port
proc clock_source {term} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "port"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match "*dlclkp*" $cell]} {
      return "gate"
    }
    if {![regexp {__(clk)?(buf|inv|dlybuf)} $cell]} {
      return "logic $cell"
    }
    set term [$inst findITerm A]
    if {$term eq "NULL"} {
      return "logic $cell"
    }
  }
  return "too deep"
}

set flops 0
set gated 0
set ungated {}
foreach inst [$block getInsts] {
  set pin [clock_pin $inst]
  if {$pin eq ""} {
    continue
  }
  incr flops
  set source [clock_source $pin]
  if {$source eq "gate"} {
    incr gated
  } else {
    lappend ungated "[$inst getName] ($source)"
  }
}

if {$flops == 0} {
  puts "FAIL no flip-flops found in $::env(GATED_ODB)"
  exit 1
}
set share [expr {100.0 * $gated / $flops}]
puts [format "flip-flops %d, behind a clock gate %d, share %.1f%% (at least %.0f%%)" $flops $gated $share $minimum]
foreach name [lrange $ungated 0 49] {
  puts "  ungated $name"
}
if {$share < $minimum} {
  puts "FAIL clock-gated share under the minimum"
  exit 1
}
puts "ok clock-gated share"
