# Floorplan: outline, macros, pins, taps and power grid
source flow/setup.tcl

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
  read_lef $work/sram/$master.lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints flow/sdc/func.sdc
restrict_cells

# Outline
# Synthesis gives 0.2439 mm2 in 43,542 cells, and the scan flops add 6.26 um2 to each of the
# 1,914 flops (7.51 um2 to the one with a set), so 0.2559 mm2 in all. The eight macros take
# 1.5885 mm2 (three 479.78 x 397.50 um and five 455.30 x 446.46 um). At 45% utilization the core
# needs 1.8444 / 0.45 = 4.099 mm2, or 2,567 um x 1,597 um inside a 1.6:1 die of 2,587 um x 1,617 um.
set die_height 1617.0
set die_width [expr {1.6 * $die_height}]
set margin 10.0
initialize_floorplan -site unithd -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/make_tracks.tcl

source flow/macros.tcl
source flow/pins.tcl

# Taps
# Rows stop 10 um short of each macro, and every channel is wider than the 14 um a row needs
# for its taps.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl
check_supplies
set_routing

report_design_area
write_db $build/2_floorplan.odb
