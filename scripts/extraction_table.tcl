# Setup, hold and slew of one routed database at one corner, with the flow's former nominal
# extraction or with the kit's rules for that corner
set corner $::env(TABLE_CORNER)
set rules $::env(TABLE_RULES)
set work $::env(WORK)
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set libraries {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set extraction {ss max tt nom ff min}

read_liberty $work/lib/sky130_fd_sc_hd__[dict get $libraries $corner].kvtr.lib
foreach master $sram_masters {
  read_liberty $work/sram/${master}_TT_1p8V_25C.lib
}
read_db $::env(TABLE_ODB)

# Parasitics
if {$rules eq "flow"} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
} elseif {$rules eq "kit"} {
  source flow/parasitics.tcl
  set_kit_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [kit_rules [dict get $extraction $corner]]
} else {
  error "TABLE_RULES must be flow or kit, not $rules"
}
set spef $::env(TABLE_OUT).spef
write_spef $spef
read_spef $spef

# Timing in the func mode
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]
set worst_slew 0.0
set worst_pin ""
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
  }
}
set channel [open $::env(TABLE_OUT).txt w]
puts $channel [format "%s %s setup %.3f hold %.3f slew %.3f %s" $corner $rules \
  [sta::worst_slack -max] [sta::worst_slack -min] $worst_slew $worst_pin]
close $channel
file delete $spef
