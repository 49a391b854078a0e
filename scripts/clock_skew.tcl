# Clock skew over both clocks and port-register spread at one corner (openroad -exit scripts/clock_skew.tcl)
# Inputs: SKEW_ODB, SKEW_CORNER (slow or fast), WORK, FLOW_HOME, and optionally SKEW_SPEF (else
# placement estimates), SKEW_LIMIT and PORT_LIMIT (ns, 0.6 and 0.2 by default).

set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set port_limit [expr {[info exists ::env(PORT_LIMIT)] ? $::env(PORT_LIMIT) : 0.2}]
set corner $::env(SKEW_CORNER)

# One corner per session
# With both corners loaded, the pin arrivals are the worst over the corners, so each corner is
# measured alone, as sign-off does.
set corner_libs {slow ss_100C_1v60 fast ff_n40C_1v95}
if {![dict exists $corner_libs $corner]} {
  puts "FAIL unknown corner $corner, expected one of [dict keys $corner_libs]"
  exit 1
}
read_liberty $::env(WORK)/lib/sky130_fd_sc_hd__[dict get $corner_libs $corner].kvtr.lib
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_liberty $::env(WORK)/sram/${master}_TT_1p8V_25C.lib
}
read_db $::env(SKEW_ODB)

set block [ord::get_db_block]
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match "clkbuf_*" [$inst getName]]} {
    incr tree_buffers
  }
}
if {$tree_buffers == 0} {
  puts "FAIL no clock tree buffers in $::env(SKEW_ODB)"
  exit 1
}

set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
if {[info exists ::env(SKEW_SPEF)]} {
  read_spef $::env(SKEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

# Flip-flop clock pins by clock
# The arrival of a pin is midway between its early and late rising-edge latency, so the 5%
# derates do not count as skew.
proc flop_arrivals {clock} {
  set arrivals {}
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set clocks {clk cfg_clk}
set all {}
set failed 0
foreach clock $clocks {
  set arrivals($clock) [flop_arrivals $clock]
  set values [dict values $arrivals($clock)]
  if {![llength $values]} {
    puts "FAIL no flip-flops on $clock"
    exit 1
  }
  set average($clock) [mean $values]
  if {$average($clock) <= 0.0} {
    puts "FAIL $clock has no propagated latency"
    exit 1
  }
  lappend all {*}$values
  puts [format "%s %s: %d flip-flops, arrival %.3f to %.3f ns, mean %.3f ns" $corner $clock \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $average($clock)]
}

# Skew over both clocks
set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
puts [format "%s skew over both clocks %.3f ns (limit %.3f)" $corner $skew $skew_limit]
if {$skew > $skew_limit} {
  set failed 1
  foreach clock $clocks {
    set ranked [lsort -real -stride 2 -index 1 $arrivals($clock)]
    puts "  $clock earliest [lrange $ranked 0 1], latest [lrange $ranked end-1 end]"
  }
}

# Registers on port paths
# An input's register is the first one in its fan-out, an output's the last one in its fan-in.
proc port_registers {} {
  set inputs [get_ports -filter "direction == input" {smp_* dec_* axi_*}]
  set outputs [get_ports -filter "direction == output" {smp_* dec_* axi_*}]
  set pins {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  # An output can be reached from many registers, so every path to it is listed.
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 10000 \
      -unique_paths_to_endpoint] {
    lappend pins [get_property $path startpoint]
  }
  set names {}
  foreach pin $pins {
    if {[sta::sta_to_db_pin $pin] ne "NULL"} {
      dict set names "[get_full_name [get_cells -of_objects $pin]]/CLK" 1
    }
  }
  return [dict keys $names]
}

set worst 0.0
set count 0
set outside {}
# Only flip-flops count, so macros and ports drop out here.
foreach name [port_registers] {
  foreach clock $clocks {
    if {![dict exists $arrivals($clock) $name]} {
      continue
    }
    incr count
    set offset [expr {[dict get $arrivals($clock) $name] - $average($clock)}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {abs($offset) > $port_limit} {
      lappend outside [format "%s %+.3f" $name $offset]
    }
  }
}
if {$count == 0} {
  puts "FAIL no registers found on the smp, dec and axi port paths"
  exit 1
}
puts [format "%s port registers %d, worst %+.3f ns from their clock's mean (limit %.3f)" \
  $corner $count $worst $port_limit]
if {[llength $outside]} {
  set failed 1
  puts "  [llength $outside] outside the limit, first: [lrange $outside 0 9]"
}

if {$failed} {
  puts "FAIL clock skew at $corner"
  exit 1
}
puts "ok clock skew at $corner"
