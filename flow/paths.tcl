# Worst setup and hold paths of one mode at one corner, with its own library and parasitics
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set build $::env(BUILD)
set work $::env(WORK)
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set libraries {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set extraction {slow max typical nom fast min}

set library $work/lib/sky130_fd_sc_hd__[dict get $libraries $corner].kvtr.lib
read_db $build/final.odb
read_liberty $library
foreach master $sram_masters {
  read_liberty $work/sram/${master}_TT_1p8V_25C.lib
}
set spef $build/final.[dict get $extraction $corner].spef
read_spef $spef

# Constraints as signed off, case analysis included
set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc
# The port budgets ask for clock arrivals, after which a net's reduced model stays until the
# parasitics are read again.
read_spef $spef

# Another grade's period, which func.sdc takes from KVTR_CLK_PERIOD, goes into the file names.
set clk_period [format %.3f [get_property [get_clocks clk] period]]
set name ${mode}_$corner
if {[info exists ::env(KVTR_CLK_PERIOD)]} {
  if {abs($clk_period - $::env(KVTR_CLK_PERIOD)) > 0.0005} {
    error "flow/sdc/$mode.sdc times clk at $clk_period ns, not at KVTR_CLK_PERIOD $::env(KVTR_CLK_PERIOD) ns"
  }
  set name [format %.0fmhz_%s [expr {1000.0 / $clk_period}] $name]
}

set timing [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build/handoff"}]/timing
file mkdir $timing
write_sdc -no_timestamp $timing/$name.sdc

# Summary
proc worst_slack {side args} {
  set slacks [lmap end [find_timing_paths -path_delay $side {*}$args] { get_property $end slack }]
  if {![llength $slacks]} {
    return "no path"
  }
  return [format "%.3f ns" [tcl::mathfunc::min {*}$slacks]]
}
set report $timing/$name.rpt
set channel [open $report w]
puts $channel "kvtr_engine, mode $mode, corner $corner, clk period $clk_period ns"
puts $channel "library [file tail $library], parasitics [file tail $spef], constraints flow/sdc/$mode.sdc"
puts $channel ""
puts $channel "worst setup slack [worst_slack max]"
puts $channel "worst hold slack [worst_slack min]"

# Both clocks start at their ports at time zero, and the paths between them already carry 0.25 ns
# of port skew in their uncertainty, so the skew that the block takes is 0.25 ns plus this slack.
foreach {launch capture} {clk cfg_clk cfg_clk clk} {
  set between [list -from [get_clocks $launch] -to [get_clocks $capture]]
  puts $channel "$launch to $capture: setup slack [worst_slack max {*}$between], hold slack [worst_slack min {*}$between]"
}

# SRAM macro inputs: address, data, mask, select and write enable pins, each checked at the
# macro's clock pin with the uncertainty that the constraints set there
set macro_inputs {}
foreach macro [get_cells -filter "ref_name =~ sky130_sram_*" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![regexp {/clk[01]$} [get_full_name $pin]]} {
      lappend macro_inputs $pin
    }
  }
}
if {![llength $macro_inputs]} {
  error "no SRAM macro input pin found"
}
puts $channel "SRAM macro inputs ([llength $macro_inputs] pins): setup slack [worst_slack max -to $macro_inputs],\
  hold slack [worst_slack min -to $macro_inputs]"
puts $channel ""
close $channel

# Worst path of each group
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report

# Worst setup and hold path into an SRAM macro input
report_checks -path_delay max -to $macro_inputs -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -to $macro_inputs -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report

# Clock insertion delay at registers and macros
report_clock_latency -digits 3 >> $report
