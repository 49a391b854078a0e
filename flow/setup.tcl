# Libraries, corners and parasitics shared by every OpenROAD stage
set design $::env(DESIGN)
set build $::env(BUILD)
set work $::env(WORK)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
file mkdir $work/reports $work/logs

# Corners
# Repair and placement see the slow corner for setup and the fast one for hold. The SRAMs have
# only the typical view, which the SDC derates at the slow corner.
define_corners slow fast
read_liberty -corner slow $work/lib/sky130_fd_sc_hd__ss_100C_1v60.kvtr.lib
read_liberty -corner fast $work/lib/sky130_fd_sc_hd__ff_n40C_1v95.kvtr.lib
foreach master $sram_masters {
  read_liberty -corner slow $work/sram/${master}_TT_1p8V_25C.lib
  read_liberty -corner fast $work/sram/${master}_TT_1p8V_25C.lib
}

# Cells the tools must not add
# The restricted list's cells are missing from the filtered Liberty already. Multi-supply and probe
# cells are the platform's own exclusions.
proc restrict_cells {} {
  global work
  set fp [open $work/lib/dont_use.txt]
  set names [read $fp]
  close $fp
  lappend names sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  set_dont_use [get_lib_cells -quiet $names]
  set_dont_use [clock_cells]
}

# Clock buffers and inverters
# They serve the clock network only. The cell list removes every logic cell and buffer of drive
# 12 or 16 but keeps the clock buffers, so a resizer that took a clock buffer for a data buffer
# would bring drive 16 back onto data nets. Every stage keeps them from the resizer's sizing and
# buffering; the clock-tree builder and the flow's own clock procedures name them explicitly.
proc clock_cells {} {
  get_lib_cells -quiet {*/sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkinv_* */sky130_fd_sc_hd__clkinvlp_*}
}

# Constraints
# OpenSTA only warns on a name that matches nothing, so the flow stops on those warnings.
# scan_en stays free in implementation so that shift paths are timed and repaired too; the
# sign-off modes hold it by case analysis.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .*(not found|no valid objects).*$} $log]
  if {[llength $unmatched]} {
    utl::error FLW 30 "$file: [llength $unmatched] names or lists match nothing, first: [lindex $unmatched 0]"
  }
  unset_case_analysis [get_ports scan_en]
}

proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    utl::error FLW 31 "check_setup found unconstrained endpoints, unclocked registers or loops"
  }
}

# Supplies
# Every supply pin of a cell or macro must be on its own net, and each net's grid must hang
# together and reach every placed cell.
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VPWR" : "VGND"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 32 "[llength $open] supply pins off VPWR and VGND, first: [lrange $open 0 4]"
  }
  check_power_grid -net VPWR
  check_power_grid -net VGND
}

# Macro keep-out
# A point, in database units, inside a macro or its 12 um halo moves to the nearest side of
# the halo. Placement, the clock trees and the electrical repair use it for the cells that they
# place by hand.
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set halo [expr {12 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set top [expr {[$box yMax] + $halo}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set sides [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
    }
  }
  list $x $y
}

# Parasitics estimate and routing layers
proc set_routing {} {
  global platform
  source $platform/setRC.tcl
  set_routing_layers -signal met1-met4 -clock met3-met4
}

proc report_stage {stage} {
  global work
  set file $work/reports/$stage.txt
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $file
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $file
  report_tns -digits 3 >> $file
  report_wns -digits 3 >> $file
  report_worst_slack -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_design_area >> $file
  puts "$stage: wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]]"
}
