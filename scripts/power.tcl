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

# Activity and power per window
# Both VCDs hold the same nets, so each read replaces every activity that the one before set.
foreach {window vcd} $::env(POWER_WINDOWS) {
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  report_activity_annotation > $reports/${window}_annotation.txt
  report_power -digits 6 -format json > $reports/${window}_groups.json
  report_power -instances $macros -digits 6 -format json > $reports/${window}_macros.json
}
