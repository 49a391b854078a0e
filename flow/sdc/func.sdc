# Kankakee-VTR engine, functional mode

# Clocks
# cfg_clk is divided from the core source and rises on every other clk edge, so both clocks
# start at time zero and every path between them is timed. Its period is exactly twice the
# core period, or the timer finds no common period for the two.
# The core period is the 90 MHz grade's 11.111 ns; KVTR_CLK_PERIOD names another grade's (13.333 for
# the 75 MHz product). Every budget below that follows the period is written from it.
if {[info exists ::env(KVTR_CLK_PERIOD)]} {
  set clk_period $::env(KVTR_CLK_PERIOD)
} else {
  set clk_period 11.111
}
set cfg_period [format %.3f [expr {2.0 * $clk_period}]]
set half_clk [format %.3f [expr {0.5 * $clk_period}]]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The chip divides cfg_clk from the core source through a flip-flop and a tree of its own, so
# at the block's pins cfg_clk may arrive up to 0.25 ns before or after clk, at every corner. Paths
# between the two clocks carry that skew on top of each clock's own uncertainty (0.4 ns setup,
# 50 ps hold), in both directions.
set_clock_uncertainty -setup 0.65 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.30 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 0.65 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.30 -from [get_clocks cfg_clk] -to [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  # Clock gates before the tree
  # With ideal clocks a gate's enable would seem to have the whole cycle, but the tree clocks
  # every gate ahead of its registers. In the tree of release 1.1 (run 22, slow corner) the
  # registers sat 4.75 ns after the clk pin on average, the root gate 3.96 ns before them and
  # the other gates 0.68 to 2.27 ns before them (median 0.95 ns). Placement and its repair
  # therefore see the root gate's clock 3.9 ns early and every other gate's 1.0 ns early. Each
  # gate's output goes back to no latency, so its registers stay level with the rest.
  set_clock_latency -1.0 [get_pins *u_icg/CLK]
  set_clock_latency -3.9 [get_pins u_root_gate.u_icg/CLK]
  set_clock_latency 0.0 [get_pins *u_icg/GCLK]
}

# Mode
# Scan shift is off in functional use.
set_case_analysis 0 [get_ports scan_en]
# Off in functional use: test_mode selects the synchronizer bypass of both resets.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {dec_valid dec_data[*] dec_first dec_last}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros, typical view only
# The macros share the process and supply of the standard cells, whose delays grow by a median
# of 1.792 from tt_025C_1v80 to ss_100C_1v60 (scripts/macro_derate.py). A 10% derate on the
# typical view would not cover the slow corner, so the late derate is 1.10 x 1.792, rounded up.
set_timing_derate -late -cell_delay 1.98 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.98 [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
set_timing_derate -late -cell_check 1.98 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_check 1.98 [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
# Every hold check in the macros' view is negative (-0.056 ns, hold_rising on every input), so an
# early check derate above one would ease it and one below one would tighten it only by a tenth
# of 56 ps. The early checks keep the library's figure (derate 1.0), and the macros' clock pins
# carry 0.11 ns of hold uncertainty in place of the clocks' 0.05 ns: each macro hold requirement
# is -0.056 + 0.11 = +0.054 ns, 0.06 ns stricter than the library's figure with the clocks'
# uncertainty alone, which covers more than the 10% that a typical-only view asks for.
# An uncertainty set on a pin replaces the clock's for setup and hold alike, and a side that the
# pin is not given has none, so the pins carry the clocks' 0.4 ns setup uncertainty as well.
set_timing_derate -early -cell_check 1.0 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early -cell_check 1.0 [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
set_clock_uncertainty -setup 0.4 [get_pins {*u_mem/clk0 *u_mem/clk1}]
set_clock_uncertainty -hold 0.11 [get_pins {*u_mem/clk0 *u_mem/clk1}]

# Slew limit
# The SRAMs' Liberty limits their address and mask pins to 0.04 ns, which no cell meets and
# which their flat setup tables do not depend on. Those pins are held to this design limit
# instead, the macros' own default, and the rest of the design with them.
set_max_transition 0.5 [current_design]

# Resets
# rst_n and cfg_rst_n are asynchronous and enter their domains through two-stage synchronizers.
# The bound keeps each within one cycle of its own clock, from which the handshake latency counts.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous core reset: the synchronizer samples it at any time.
set_false_path -hold -from [get_ports rst_n]
# As for rst_n, one cycle of the configuration clock.
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# No hold check on the asynchronous configuration reset: the synchronizer samples it at any time.
set_false_path -hold -from [get_ports cfg_rst_n]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# Sample stream
set smp_inputs [get_ports {smp_valid smp_data[*] smp_first smp_last}]
set_input_delay {*}$core_clock -max 5.3 $smp_inputs
set_input_delay {*}$core_clock -min 0.0 $smp_inputs
set_output_delay {*}$core_clock -max 5.3 [get_ports smp_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports smp_ready]

# Decision stream
set dec_outputs [get_ports {dec_valid dec_data[*] dec_first dec_last}]
set_input_delay {*}$core_clock -max 6.7 [get_ports dec_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core_clock -max 6.7 $dec_outputs
set_output_delay {*}$core_clock -min 0.0 $dec_outputs

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$config_clock -max 12.0 $axi_inputs
set_input_delay {*}$config_clock -min 0.0 $axi_inputs
set_output_delay {*}$config_clock -max 12.0 $axi_outputs
set_output_delay {*}$config_clock -min 0.0 $axi_outputs

# Test ports
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -max $half_clk $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max $half_clk [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Resets, bounded by the exceptions above
# The board's resets are asynchronous, so they count from the clock port's edge and not from the
# registers' arrival, which would leave the bound less than a buffer's delay for the wire.
set_input_delay -clock clk -max $half_clk [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]
set_input_delay -clock cfg_clk -max $clk_period [get_ports cfg_rst_n]
set_input_delay -clock cfg_clk -min 0.0 [get_ports cfg_rst_n]
