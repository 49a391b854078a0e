# Power of each window of the workload run (scripts/power.py runs this with openroad -exit)

# Libraries and netlist
foreach lef $::env(POWER_LEF) {
  read_lef $lef
}
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(POWER_NETLIST)
link_design kvtr_engine

# Constraints and parasitics
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set reports $::env(POWER_OUT)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  report_parasitic_annotation > $reports/parasitics.txt
  set channel [open $reports/nets.txt w]
  puts $channel [llength [get_nets *]]
  close $channel
}

set macros [get_cells -filter "ref_name =~ sky130_sram_*" *]
if {[llength $macros] == 0} {
  puts "no SRAM macro in the netlist"
  exit 1
}

# Clock network by level
# The clock network is walked from each clock port through buffers, inverters, delay cells and
# clock gates. Each cell is counted by the clock gates above it: level 0 is the always-on part,
# which runs in idle as well.
proc walk_clock {net level} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set input [get_property $pin lib_pin_name]
    if {[string match *dlclkp* $master] && $input eq "CLK"} {
      set below [expr {$level + 1}]
    } elseif {$input eq "A" && [regexp {__(clk|dly|buf|inv)} $master]} {
      set below $level
    } else {
      continue
    }
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[dict exists $::clock_level $name]} {
      continue
    }
    dict set ::clock_level $name $level
    lappend ::clock_cells $cell
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      walk_clock [get_nets -of_objects $output] $below
    }
  }
}

set clock_level {}
set clock_cells {}
foreach port {clk cfg_clk} {
  walk_clock [get_nets $port] 0
}
set channel [open $reports/clock_levels.txt w]
dict for {name level} $clock_level {
  puts $channel "$name $level"
}
close $channel

# Activity and power per window
# Both VCDs hold the same nets, so each read replaces every activity that the one before set.
foreach {window vcd} $::env(POWER_WINDOWS) {
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  report_activity_annotation > $reports/${window}_annotation.txt
  report_power -digits 6 -format json > $reports/${window}_groups.json
  report_power -instances $macros -digits 6 -format json > $reports/${window}_macros.json
  report_power -instances $clock_cells -digits 6 -format json > $reports/${window}_clock_cells.json
}
