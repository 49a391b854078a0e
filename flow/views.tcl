# Liberty timing model of the routed block at one corner
# Each corner is written in a session of its own, with only its own library and parasitics. With
# several corners loaded, the fast model takes the slow corner's clock-to-output delays and hides
# hold misses above.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
set build $::env(BUILD)
set work $::env(WORK)
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set libraries {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set extraction {slow max typical nom fast min}

read_db $build/final.odb
read_liberty $work/lib/sky130_fd_sc_hd__[dict get $libraries $corner].kvtr.lib
foreach master $sram_masters {
  read_liberty $work/sram/${master}_TT_1p8V_25C.lib
}
set spef $build/final.[dict get $extraction $corner].spef
read_spef $spef

# Clock ports without a driver
# write_timing_model counts the clock port's driving cell into every arc, and the chip times its
# own clock buffer into the port again, so the SDC's driver on clk and cfg_clk is skipped here.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  foreach port [lindex $args end] {
    if {[get_full_name $port] in {clk cfg_clk}} {
      return
    }
  }
  uplevel 1 [list sdc_set_driving_cell {*}$args]
}

set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
# The port budgets ask for clock arrivals, after which a net's reduced model stays until the
# parasitics are read again.
read_spef $spef

# The model leaves out the SDC's derates and port delays: it keeps the block's own arcs only.
file mkdir $build/handoff
write_timing_model -library_name ${design}_$corner $build/handoff/${design}_$corner.lib
