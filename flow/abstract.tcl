# Abstract and netlists of the routed block
set design $::env(DESIGN)
set build $::env(BUILD)
set handoff $build/handoff
file mkdir $handoff

read_db $build/final.odb

# Abstract
# Each layer that carries a shape is obstructed over the extent of its shapes.
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

# Netlist for layout comparison: every instance with its supplies, fill and taps included
write_verilog -include_pwr_gnd $handoff/$design.pg.v

# Netlist for simulation and timing: cells without a signal pin are left out
# Antenna diodes stay, since they load their nets and the SPEF names their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      set term
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
puts "left out of $design.v: [lsort $physical]"
write_verilog -remove_cells $physical $handoff/$design.v
