# Kankakee-VTR engine, scan shift mode

# Clocks
# The tester drives both clock ports with its 25 MHz shift clock, in phase.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The tester's clock reaches the two ports through the chip's two clock trees, so at the block's
# pins cfg_clk may arrive up to 0.25 ns before or after clk, at every corner, as in use. Paths
# between the two clocks carry that skew on top of each clock's own uncertainty (0.4 ns setup,
# 50 ps hold), in both directions.
set_clock_uncertainty -setup 0.65 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.30 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 0.65 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.30 -from [get_clocks cfg_clk] -to [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets high while it shifts, since a clear would empty the chains.
# Free, they would reach smp_ready, dec_valid and the AXI handshakes combinationally through
# the bypassed handshake registers' clears, a path that only capture cycles use.
set_case_analysis 1 [get_ports rst_n]
# As for rst_n, on the configuration side.
set_case_analysis 1 [get_ports cfg_rst_n]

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

# Port budgets, from the mean clock arrival at the registers
# Every port gets half the shift period.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# Sample stream
set smp_inputs [get_ports {smp_valid smp_data[*] smp_first smp_last}]
set_input_delay {*}$core_clock -max 20.0 $smp_inputs
set_input_delay {*}$core_clock -min 0.0 $smp_inputs
set_output_delay {*}$core_clock -max 20.0 [get_ports smp_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports smp_ready]

# Decision stream
set dec_outputs [get_ports {dec_valid dec_data[*] dec_first dec_last}]
set_input_delay {*}$core_clock -max 20.0 [get_ports dec_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core_clock -max 20.0 $dec_outputs
set_output_delay {*}$core_clock -min 0.0 $dec_outputs

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$config_clock -max 20.0 $axi_inputs
set_input_delay {*}$config_clock -min 0.0 $axi_inputs
set_output_delay {*}$config_clock -max 20.0 $axi_outputs
set_output_delay {*}$config_clock -min 0.0 $axi_outputs

# Test ports
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -max 20.0 $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Resets, held high by the case analysis above
set_input_delay {*}$core_clock -max 20.0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$config_clock -max 20.0 [get_ports cfg_rst_n]
set_input_delay {*}$config_clock -min 0.0 [get_ports cfg_rst_n]
