# Hand-off constraints of one mode at one corner, with plain port delays
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
set build $::env(BUILD)
set work $::env(WORK)
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build/handoff"}]
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set libraries {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set extraction {slow max typical nom fast min}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {$mode ni {func shift} || ![dict exists $libraries $corner]} {
  fail "unknown mode $mode or corner $corner"
}

# Grade
# KVTR_CLK_PERIOD times the database at another grade's core period, which func.sdc takes from
# the same variable. That grade's files carry its frequency in their names.
set grade ""
if {[info exists ::env(KVTR_CLK_PERIOD)]} {
  set grade_period $::env(KVTR_CLK_PERIOD)
  if {![string is double -strict $grade_period] || $grade_period <= 0.0} {
    fail "KVTR_CLK_PERIOD is no period: $grade_period"
  }
  set grade_mhz [format %.0f [expr {1000.0 / $grade_period}]]
  set grade ${grade_mhz}mhz
}

# Inputs
set flow_sdc flow/sdc/$mode.sdc
set library $work/lib/sky130_fd_sc_hd__[dict get $libraries $corner].kvtr.lib
set spef $build/final.[dict get $extraction $corner].spef
set inputs [list $build/final.odb $library $spef $flow_sdc]
foreach master $sram_masters {
  lappend inputs $work/sram/${master}_TT_1p8V_25C.lib
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

read_db $build/final.odb
read_liberty $library
foreach master $sram_masters {
  read_liberty $work/sram/${master}_TT_1p8V_25C.lib
}
read_spef $spef

# Worst slack at each port
proc worst_slack {args} {
  set slacks [lmap end [find_timing_paths {*}$args] { get_property $end slack }]
  if {![llength $slacks]} {
    return none
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc port_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    dict set slacks [get_full_name $port] \
      [list [worst_slack -from $port -path_delay max] [worst_slack -from $port -path_delay min]]
  }
  foreach port [all_outputs] {
    dict set slacks [get_full_name $port] \
      [list [worst_slack -to $port -path_delay max] [worst_slack -to $port -path_delay min]]
  }
  return $slacks
}

# Second session
# The first session starts this script again on the written file, because OpenSTA can't drop
# input delays that have a reference pin. This session times that file alone and stops.
if {[info exists ::env(HANDOFF_SDC_TIME)]} {
  utl::teeStringBegin
  read_sdc $::env(HANDOFF_SDC_TIME)
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    fail "$::env(HANDOFF_SDC_TIME): [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  dict for {port slacks} [port_slacks] {
    puts "port_slack $port [join $slacks { }]"
  }
  exit 0
}

# Port lists as literal names
# A whole bus is written as name[*], so the file needs no filter expressions.
proc port_names {ports} {
  set names {}
  set buses {}
  foreach port $ports {
    set name [get_full_name $port]
    if {![regexp {^(.+)\[\d+\]$} $name -> base]} {
      lappend names $name
    } elseif {![dict exists $buses $base]} {
      dict set buses $base [list $name]
      lappend names "$base\[*\]"
    } else {
      dict lappend buses $base $name
    }
  }
  set words {}
  foreach name $names {
    if {[regexp {^(.+)\[\*\]$} $name -> base]} {
      set bus [lmap port [get_ports "$base\[*\]"] { get_full_name $port }]
      if {[llength $bus] != [llength [dict get $buses $base]]} {
        lappend words {*}[dict get $buses $base]
        continue
      }
    }
    lappend words $name
  }
  return "\[get_ports {[join $words { }]}\]"
}

# Constraints as signed off
set ::clock_tree_built 1
read_sdc $flow_sdc

# The grade's period
if {$grade ne ""} {
  set clk_timed [get_property [get_clocks clk] period]
  if {abs($clk_timed - $grade_period) > 0.0005} {
    fail [format "%s times clk at %.3f ns, not at KVTR_CLK_PERIOD %s ns" $flow_sdc $clk_timed $grade_period]
  }
}

# Values that the constraints computed
# read_sdc runs the file at global level, so its numeric variables are read back as the timer took
# them and written into the file in place of their names.
set flow_values {}
foreach name [info globals] {
  if {![array exists ::$name] && [string is double -strict [set ::$name]]} {
    dict set flow_values $name [set ::$name]
  }
}

proc substitute {text values} {
  dict for {name value} $values {
    regsub -all "\\\$$name\\M" $text $value text
  }
  return $text
}

set channel [open $flow_sdc]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

# Translation
# Each port delay that counts from a reference register becomes a delay from the clock port, with
# the clock's mean register arrival added to an input's budget and taken off an output's.
set plain_commands {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
  set_driving_cell set_load set_timing_derate set_max_transition set_max_delay set_false_path
  set_input_delay set_output_delay}
set written {}
set clocks {}
set clock_words {}
set port_lists {}
set budgets {}
set groups {}
set values {}
set block ""
foreach line $lines {
  set text [substitute [string trim $line] $values]

  # The branch for ideal clocks is left out, since the hand-off counts propagated clocks.
  if {$block eq "before_tree"} {
    if {$text eq "\}"} {
      set block ""
    } elseif {$text ne "" && [string index $text 0] ne "#" && ![regexp {^set_clock_latency [^$]*$} $text]} {
      fail "$flow_sdc: unexpected line for ideal clocks: $text"
    }
    continue
  }

  if {$text eq "" || [string index $text 0] eq "#"} {
    lappend written $line
  } elseif {[regexp {^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{$} $text]} {
    set block tree
  } elseif {[regexp {^if \{\[info exists ::env\(\w+\)\]\} \{$} $text]} {
    set block setting
  } elseif {$block eq "tree" && $text eq "\} else \{"} {
    set block before_tree
  } elseif {$block eq "setting" && $text eq "\} else \{"} {
    continue
  } elseif {$block ne "" && $text eq "\}"} {
    set block ""
  } elseif {[regexp {^set (\w+) (?!\[at_mean_arrival |\[get_ports )} $text -> name]} {
    if {![dict exists $flow_values $name]} {
      fail "$flow_sdc: $name is no number after reading the file: $text"
    }
    dict set values $name [dict get $flow_values $name]
  } elseif {$block eq "setting"} {
    fail "$flow_sdc: only values may be set under a condition: $text"
  } elseif {$text eq "source /opt/signoff/sdc.tcl"} {
    continue
  } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $text -> name clock]} {
    dict set clock_words $name $clock
    if {$clock ni $clocks} {
      lappend clocks $clock
      set mean($clock) [mean_clock_arrival $clock]
      if {$mean($clock) <= 0.0} {
        fail "$clock has no propagated arrival at its registers"
      }
      set words [at_mean_arrival $clock]
      if {[llength $words] != 4} {
        fail "at_mean_arrival $clock gave no reference register"
      }
      set reference($clock) [lindex $words 3]
    }
  } elseif {[regexp {^set (\w+) (\[get_ports [^$]*\])$} $text -> name expression]} {
    set ports [eval [string range $expression 1 end-1]]
    if {![llength $ports]} {
      fail "$flow_sdc: $name matches no port"
    }
    if {[string match "*-filter*" $expression]} {
      set expression [port_names $ports]
    }
    dict set port_lists $name [list $expression $ports]
  } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.+)$} \
      $text -> command name side budget objects]} {
    if {![dict exists $clock_words $name]} {
      fail "$flow_sdc: \$$name is no clock reference: $text"
    }
    set clock [dict get $clock_words $name]
    if {[regexp {^\$(\w+)$} $objects -> list_name] && [dict exists $port_lists $list_name]} {
      lassign [dict get $port_lists $list_name] objects ports
      set group $list_name
    } elseif {[regexp {^\[get_ports ([^$\[\]]*|\{[^$]*\})\]$} $objects -> pattern]} {
      set ports [eval [string range $objects 1 end-1]]
      set group [string trim $pattern "{}"]
    } else {
      fail "$flow_sdc: unparsed port list: $text"
    }
    if {![llength $ports]} {
      fail "$flow_sdc: no port in $text"
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set value [format %.3f [expr {$budget + $sign * $mean($clock)}]]
    lappend written "$command -clock $clock -$side $value $objects"
    if {![dict exists $groups $group]} {
      dict set groups $group ports {}
    }
    foreach port $ports {
      dict set budgets [get_full_name $port] $side [list $group $clock $sign $budget $value]
    }
  } elseif {[regexp {^(\w+) [^$]*[^\\]$} $text -> word] && $word in $plain_commands} {
    lappend written $text
  } else {
    fail "$flow_sdc: unparsed line: $text"
  }
}
if {$block ne "" || ![dict size $budgets]} {
  fail "$flow_sdc: no port delay from a reference register, or an unclosed condition"
}

# The arrival queries leave reduced net models behind until the parasitics are read again.
read_spef $spef

# Hand-off file
set means [join [lmap clock $clocks { format "%s %.3f ns" $clock $mean($clock) }] " and "]
file mkdir $handoff
set output $handoff/${design}_[expr {$grade eq "" ? "" : "${grade}_"}]${mode}_$corner.sdc
set periods [lmap clock [all_clocks] { format "%s %.3f ns" [get_name $clock] [get_property $clock period] }]
set sources "[file tail $build/final.odb] and [file tail $spef]"
set channel [open $output w]
puts $channel "# Generated by scripts/handoff_sdc.tcl from $sources,\
  mode $mode, corner $corner ([dict get $libraries $corner])[expr {$grade eq "" ? "" : ", $grade_mhz MHz grade"}]."
puts $channel "# Clock periods: [join $periods {, }]."
puts $channel "# Port delays count from the clock port's edge and include the layout's mean register clock\
  arrival at this corner, $means."
puts $channel [join $written \n]
close $channel
puts "wrote $output"

# Reference registers
# Sign-off's delays count from one register's clock pin, with its late arrival for setup and its
# early arrival for hold, while the written file counts from the mean. The slacks are expected
# to move by exactly these offsets.
foreach clock $clocks {
  set early($clock) [get_property $reference($clock) arrival_min_rise]
  set late($clock) [get_property $reference($clock) arrival_max_rise]
  puts [format "%s: mean %.3f ns, reference %s early %.3f ns (%+.3f) and late %.3f ns (%+.3f)" \
    $clock $mean($clock) [get_full_name $reference($clock)] \
    $early($clock) [expr {$early($clock) - $mean($clock)}] \
    $late($clock) [expr {$late($clock) - $mean($clock)}]]
}

# Slacks under the flow constraints
set signoff_slacks [port_slacks]

# Slacks under the written file, in a session of its own
# HANDOFF_SDC_CHECK names another file to check in place of the written one.
set checked [expr {[info exists ::env(HANDOFF_SDC_CHECK)] ? $::env(HANDOFF_SDC_CHECK) : $output}]
if {![file readable $checked]} {
  fail "$checked is missing"
}
set ::env(HANDOFF_SDC_TIME) $checked
set session [list [info nameofexecutable] -no_init -no_splash -threads [thread_count] -exit [info script]]
if {[catch {exec {*}$session 2>@1} log]} {
  puts [join [lrange [split $log \n] end-20 end] \n]
  fail "the second session could not time $checked"
}
unset ::env(HANDOFF_SDC_TIME)
set handoff_slacks {}
foreach {match port setup hold} [regexp -all -inline -line {^port_slack (\S+) (\S+) (\S+)$} $log] {
  dict set handoff_slacks $port [list $setup $hold]
}
if {[lsort [dict keys $handoff_slacks]] ne [lsort [dict keys $signoff_slacks]]} {
  fail "the sessions measured different ports, [dict size $signoff_slacks] and [dict size $handoff_slacks]"
}

# Comparison
# The expected shift is what the hand-off delay differs from sign-off's delay at the reference
# register, so it is zero for ports whose delays already count from the clock port.
set tolerance 0.010
set compared 0
set worst_error 0.0
set failures {}
dict for {port slacks} $signoff_slacks {
  foreach index {0 1} side {max min} check {setup hold} {
    set before [lindex $slacks $index]
    set after [lindex [dict get $handoff_slacks $port] $index]
    set group others
    set expected 0.0
    if {[dict exists $budgets $port $side]} {
      lassign [dict get $budgets $port $side] group clock sign budget value
      set arrival [expr {$side eq "max" ? $late($clock) : $early($clock)}]
      set signoff_delay [expr {$budget + $sign * $arrival}]
      set expected [expr {$side eq "max" ? $signoff_delay - $value : $value - $signoff_delay}]
    }
    dict set groups $group ports $port 1
    if {$before eq "none" && $after eq "none"} {
      continue
    }
    if {$before eq "none" || $after eq "none"} {
      lappend failures "$port $check: slack $before under $flow_sdc, $after under the hand-off file"
      continue
    }
    incr compared
    set error [expr {$after - $before - $expected}]
    if {abs($error) > abs($worst_error)} {
      set worst_error $error
    }
    if {abs($error) > $tolerance} {
      lappend failures [format "%s %s: slack %.3f, hand-off %.3f, expected shift %+.3f, off by %+.3f" \
        $port $check $before $after $expected $error]
    }
    foreach key [list $check $check,handoff] slack [list $before $after] {
      if {![dict exists $groups $group $key] || $slack < [dict get $groups $group $key]} {
        dict set groups $group $key $slack
      }
    }
    dict set groups $group $check,shift $expected
    if {![dict exists $groups $group error] || abs($error) > [dict get $groups $group error]} {
      dict set groups $group error [expr {abs($error)}]
    }
  }
}

# Table
proc cell {fields key pattern} {
  if {![dict exists $fields $key]} {
    return "-"
  }
  return [format $pattern [dict get $fields $key]]
}

set layout "%-14s %5s %9s %9s %8s %9s %9s %8s %7s"
puts ""
puts "worst slack (ns) under $flow_sdc and under the hand-off file, expected shift, largest error"
puts [format $layout group ports setup hand-off shift hold hand-off shift error]
dict for {group fields} $groups {
  puts [format $layout $group [dict size [dict get $fields ports]] \
    [cell $fields setup %.3f] [cell $fields setup,handoff %.3f] [cell $fields setup,shift %+.3f] \
    [cell $fields hold %.3f] [cell $fields hold,handoff %.3f] [cell $fields hold,shift %+.3f] \
    [cell $fields error %.3f]]
}
puts ""

if {$compared == 0} {
  fail "no port slack to compare"
}
if {[llength $failures]} {
  puts [join [lrange $failures 0 9] \n]
  fail [format "%s against %s (%s) at %s: %d of %d port slacks off by more than %.3f ns, worst %+.3f ns" \
    $checked $flow_sdc [lindex $periods 0] $corner [llength $failures] $compared $tolerance $worst_error]
}
puts [format "ok %s: %d port slacks within %.3f ns of %s (%s) at %s, worst %+.4f ns" \
  $checked $compared $tolerance $flow_sdc [lindex $periods 0] $corner $worst_error]
