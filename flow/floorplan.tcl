# Floorplan: outline, macros, pins, taps and power grid
source flow/setup.tcl

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
  read_lef $work/sram/$master.lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc flow/sdc/func.sdc
restrict_cells

# Outline
# Synthesis gives 0.322 mm2 of cells, and the scan flops add 6.26 um2 to each of the 2,247
# flops, so 0.336 mm2 in all. With the nine macros' 1.792 mm2 at 45% utilization the core is
# 4.73 mm2, or 2,756 um x 1,715 um inside a 1.6:1 die of 2,776 um x 1,735 um.
set die_height 1735.0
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
set_routing

report_design_area
write_db $build/2_floorplan.odb
