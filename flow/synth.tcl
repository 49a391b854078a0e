# Synthesis of kvtr_engine with Yosys (yosys -c flow/synth.tcl)
yosys -import

set top $::env(DESIGN)
set lib $::env(LIB_SLOW)
set reports $::env(REPORTS)
file mkdir $reports [file dirname $::env(SYNTH_NETLIST)]

# Platform cells that no flow uses: multi-supply and probe cells
set dont_use [list sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*]
# Clock buffers and inverters serve the clock network only; no data net is mapped onto them.
lappend dont_use sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
set fp [open $::env(DONT_USE)]
lappend dont_use {*}[read $fp]
close $fp
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Cells and macros as black boxes
read_liberty -lib $lib
foreach macro_lib $::env(SRAM_LIBS) {
  read_liberty -lib $macro_lib
}

# Design
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Coarse synthesis, hierarchy kept for the unit report
synth -top $top -run :fine

# Clock gates for enabled register banks
# The test enable is tied low here and joined to scan_en once the design is flat.
clockgate -pos sky130_fd_sc_hd__sdlclkp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# Fine synthesis
# Adders stay out of the kit's full-adder cells (1.2 ns each at the slow corner) and get
# parallel-prefix carries, and ABC maps every cone for delay at the end.
synth -top $top -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Flip-flops
# Only flops with a scan twin in the kit, so that every one can be swapped for a scan flop.
dfflibmap -liberty $lib {*}$dont_use_args \
  -dont_use sky130_fd_sc_hd__edf* -dont_use sky130_fd_sc_hd__sedf* \
  -dont_use sky130_fd_sc_hd__sdf* -dont_use sky130_fd_sc_hd__dfbb*
opt
setundef -zero

# Logic
set constraints [file join $reports abc.constr]
set fp [open $constraints w]
puts $fp "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $fp "set_load 5"
close $fp
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $lib {*}$dont_use_args \
  -constr $constraints -D $::env(PERIOD_PS)
opt_clean -purge

# Cells per unit, and the synchronizers that scan stitching must keep in order
tee -o [file join $reports synth_units.txt] stat -liberty $lib -top $top
set fp [open $::env(RESET_SYNC_LIST) w]
foreach cell [split [string trim [tee -q -s result.string select -list t:kvtr_reset_sync*]] "\n"] {
  lassign [split $cell "/"] parent name
  set prefix [regsub "^.*\\$$top\\.?" [expr {$parent eq $top ? "" : $parent}] ""]
  puts $fp [expr {$prefix eq "" ? $name : "$prefix.$name"}]
}
close $fp

# Flat netlist, registers named after their outputs
flatten
opt_clean -purge
yosys rename -wire -suffix _reg t:sky130_fd_sc_hd__*df*

# Every clock gate's test enable on scan_en
yosys cd $top
foreach cell [split [string trim [tee -q -s result.string select -list t:sky130_fd_sc_hd__sdlclkp_*]] "\n"] {
  set name [lindex [split $cell "/"] end]
  connect -port $name SCE scan_en
}
yosys cd

# Constants, pass-through wires and names
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
splitnets
opt_clean -purge
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert -mapped

tee -o [file join $reports synth_stat.txt] stat -liberty $lib
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
