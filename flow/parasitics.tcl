# Parasitics of routed databases, as sign-off extracts them
# Each corner takes the kit's own OpenRCX rules, maximum RC at the slow corner and minimum at
# the fast one, and the cut resistances of the kit's technology LEF. The platform's nominal
# rules read long nets up to 65 ps of slew lighter than sign-off at the slow corner, and its
# setRC.tcl gives via3 and via4 a ninth and a sixtieth of the kit's resistance.
set rc_of_corner {slow max typical nom fast min}

proc kit_rules {rc} {
  return $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
}

proc set_kit_cut_resistances {} {
  set fp [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
  set layer ""
  set cut 0
  set count 0
  while {[gets $fp line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      incr count
    }
  }
  close $fp
  if {$count != 5} {
    error "expected five cut layers with a resistance in the kit's technology LEF, found $count"
  }
}

# One SPEF for each corner, STEM.max.spef and so on. The database must be written first,
# since extraction drops the router's patches.
proc extract_corners {stem corners} {
  global rc_of_corner
  set_kit_cut_resistances
  foreach corner $corners {
    set rc [dict get $rc_of_corner $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [kit_rules $rc]
    write_spef $stem.$rc.spef
  }
}

proc read_corners {stem} {
  global rc_of_corner
  foreach corner {slow fast} {
    read_spef -corner $corner $stem.[dict get $rc_of_corner $corner].spef
  }
}
