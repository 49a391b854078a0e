# Scan enable tree
# Left to repair_design, the scan enable reached its 1,900 pins through one chain of 35 buffers
# (13.5 ns at the slow corner). The net gets a two-level tree first: one buffer for the loads in
# each region of a grid over the core, and one for each column of regions. repair_design then
# only mends the local nets.

set block [ord::get_db_block]
set core [$block getCoreArea]
set columns 8
set rows 4
set buffer sky130_fd_sc_hd__buf_8

# Pins are looked up by their exact names, since the flat names hold brackets.
proc timing_pins {iterms} {
  return [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
}

proc centre_um {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

# Buffers that timing-driven placement already put on the net
proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
      lappend found [$inst getName] {*}[buffers_below [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
set root [$block findNet scan_en]
foreach name [buffers_below $root] {
  set inst [$block findInst $name]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Regions
set regions [dict create]
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set column [expr {min($columns - 1, max(0, (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) * $columns / [$core dx]))}]
  set row [expr {min($rows - 1, max(0, (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) * $rows / [$core dy]))}]
  dict lappend regions [list $column $row] $iterm
}

# Region buffers
set column_loads [dict create]
dict for {region iterms} $regions {
  lassign $region column row
  set name scan_enable_region_${column}_$row
  set inserted [insert_buffer -buffer_cell $buffer -net scan_en -load_pins [timing_pins $iterms] \
    -location [centre_um $iterms] -buffer_name $name -net_name ${name}_net]
  dict lappend column_loads $column [[sta::sta_to_db_inst $inserted] findITerm A]
}

# Column buffers
dict for {column iterms} $column_loads {
  set name scan_enable_column_$column
  insert_buffer -buffer_cell $buffer -net scan_en -load_pins [timing_pins $iterms] \
    -location [centre_um $iterms] -buffer_name $name -net_name ${name}_net
}
utl::info FLW 40 "scan enable tree: [dict size $column_loads] column and [dict size $regions] region buffers"
