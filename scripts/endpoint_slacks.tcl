# Worst slack of every timing endpoint, one mode and corner a session, from a database and its
# extraction, or from placement estimates with ideal clocks where no SPEF is named. Writes side,
# slack, startpoint, endpoint and the two clocks, a line each.
set mode $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
set libs $::env(PDK_ROOT)/sky130A/libs.ref
suppress_message STA 1212
read_liberty $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_liberty $libs/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
}
read_db $::env(SLACK_ODB)
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SLACK_SPEF)] 1]
  read_spef $::env(SLACK_SPEF)
  sta::set_path_divider /
  set ::clock_tree_built 1
  source flow/sdc/$mode.sdc
} else {
  source flow/sdc/$mode.sdc
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

# Paths without a clock at one end (unclocked ports) have no startpoint clock
proc name_of {object} {
  if {[catch {get_full_name $object} name]} {
    return -
  }
  return $name
}

set out [open $::env(SLACK_OUT) w]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
      -slack_max 1000] {
    set fields [list $side [get_property $end slack]]
    foreach property {startpoint endpoint} {
      lappend fields [name_of [get_property $end $property]]
    }
    foreach property {startpoint_clock endpoint_clock} {
      if {[catch {get_name [get_property $end $property]} clock]} {
        set clock -
      }
      lappend fields $clock
    }
    puts $out [join $fields \t]
  }
}
close $out
