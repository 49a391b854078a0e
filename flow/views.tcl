# Hand-off views of the routed block: abstract LEF, netlist, SDC and one Liberty timing model
# Each Liberty corner is written in a session of its own. With several corners loaded, the
# fast model takes the slow corner's clock-to-output delays and hides hold misses above.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
set build $::env(BUILD)
set work $::env(WORK)
set views $build/handoff
file mkdir $views
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set libraries {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}

read_db $build/final.odb
read_liberty $work/lib/sky130_fd_sc_hd__[dict get $libraries $corner].kvtr.lib
foreach master $sram_masters {
  read_liberty $work/sram/${master}_TT_1p8V_25C.lib
}
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
read_spef $build/final.[dict get {slow max typical nom fast min} $corner].spef

# The SRAMs' typical view is derated by the constraints at the slow corner only.
if {$corner ne "slow"} {
  foreach master $sram_masters {
    set_timing_derate -late -cell_delay 1.0 [get_lib_cells */$master]
    set_timing_derate -late -cell_check 1.0 [get_lib_cells */$master]
  }
}

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Corner-free views, once
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  write_sdc -no_timestamp $views/$design.sdc
}
