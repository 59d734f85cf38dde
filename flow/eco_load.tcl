# Load ECO on the routed design: nets whose driver carries more than its capacitance limit,
# and nets still over the slew limit
# The timing ECO mends setup, hold and slew. A pin over its capacitance limit with a slew
# inside it passes that ECO, and release 1.2's first closed layout had one: an SRAM data output
# (u_sample_mem_a dout0[9]) carrying 30.1 fF against the view's 27.6 fF (run r20). Each such
# net gets a buffer beside its driver that takes every load, so that the driver sees the
# buffer's input alone. The timing ECO's last round can also leave a net over the slew limit,
# as the input of a buffer that splits a detoured net (0.80 ns against 0.75 ns, run r25): its
# driver takes one size up. Only the new and resized cells move in legalization, and only the
# changed nets are routed again.

source flow/settings.tcl
source flow/measure.tcl

define_corners slow fast
read_db $build/6_eco.odb
set fast_lib $cell_kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {slow fast} lib [list $slow_lib $fast_lib] {
  read_liberty -corner $corner $lib
  foreach view $sram_libs {
    read_liberty -corner $corner $view
  }
}
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters $npc_notch_cells -left 1 -right 1

# Buffer that takes the loads: its input is the driver's only load
set load_buffer sky130_fd_sc_hd__buf_4

# Extract both corners with their own rules
proc extract_corners {} {
  global build
  foreach corner {slow fast} rules {max min} {
    if {[catch {extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre} message]} {
      stop_flow "extraction failed: $message"
    }
    write_spef $build/eco_load_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_load_$corner.spef
  }
}

# Driver pins over their capacitance limit at either corner
proc capacitance_violators {} {
  with_output_to_variable text {report_check_types -max_capacitance -violators -digits 4}
  set pins [dict create]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $text] {
    dict set pins $pin 1
  }
  dict keys $pins
}

# Pins over the slew limit at either corner in the functional mode
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators -digits 4}
  set pins [dict create]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $text] {
    dict set pins $pin 1
  }
  dict keys $pins
}

extract_corners
set setup [worst_slack max slow]
set hold [expr {min([worst_slack min fast], [worst_slack min slow])}]
set over [capacitance_violators]
set slow_pins [slew_violators]
puts "eco_load: [llength $over] pins over their capacitance limit, [llength $slow_pins] over the slew limit, setup $setup ns, hold $hold ns"
if {![llength $over] && ![llength $slow_pins]} {
  puts "eco_load: nothing to mend"
  write_db $build/6_load.odb
  exit
}

# A buffer beside each driver, on the nearest row, taking all of the net's loads
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set touched [dict create]
set new_cells {}
global_route -start_incremental
foreach name $over {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set net [get_nets -of_objects $pin]
  set inst [register_inst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [get_name $pin]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop_flow "cannot find $name in the database"
  }
  set db_net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($dbu)}]
  set names [dict create]
  foreach other [$block getInsts] {
    dict set names [$other getName] 1
  }
  insert_buffer -net $net -buffer_cell $load_buffer -location [list $x $y] -buffer_name load_buffer -net_name load_net
  foreach other [$block getInsts] {
    if {![dict exists $names [$other getName]]} {
      lappend new_cells $other
    }
  }
  dict set touched [$db_net getName] $db_net
  puts "eco_load: $name buffered by $load_buffer"
}

# A buffer beside each SRAM input pin over the slew limit, taking that pin and its diode
# The SRAM input pins stand on met4 along the macro's lower edge, behind a row of the other
# input nets' wires and diodes, and the router can reach one only round the macro: in run r29
# din0[25] of u_decision_mem_lo was reached over the macro's upper edge and down its east side,
# 1,713 um of wire for pins 470 um apart, and read 0.843 ns. Its driver, an inverter that the
# setup repair added, read 0.703 ns two sizes up, still over. With a buffer beside the pin the
# long wire ends at a cell pin in the rows.
set macro_buffer sky130_fd_sc_hd__buf_4
set macro_pins {}
foreach name $slow_pins {
  set pin [get_pins [string map {[ \[ ] \]} $name]]
  set inst [register_inst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || [get_property $pin direction] ne "input"} continue
  set iterm [$inst findITerm [get_name $pin]]
  set db_net [$iterm getNet]
  set loads [list $pin]
  foreach other [$db_net getITerms] {
    if {[string match sram_diode_* [[$other getInst] getName]]} {
      lappend loads [get_pins [[$other getInst] getName]/DIODE]
    }
  }
  lassign [$iterm getAvgXY] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($dbu)}]
  set names [dict create]
  foreach other [$block getInsts] {
    dict set names [$other getName] 1
  }
  insert_buffer -load_pins $loads -buffer_cell $macro_buffer -location [list $x $y] -buffer_name pin_buffer -net_name pin_net
  foreach other [$block getInsts] {
    if {![dict exists $names [$other getName]]} {
      lappend new_cells $other
    }
  }
  dict set touched [$db_net getName] $db_net
  lappend macro_pins $name
  puts "eco_load: $name buffered beside the pin by $macro_buffer"
}

# One size up for the drivers of the other nets still over the slew limit
if {[llength $slow_pins] > [llength $macro_pins]} {
  puts "eco_load: [size_slew_drivers 1] drivers of nets over the slew limit one size up"
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend new_cells $inst
  }
}

# Legalize the new and resized cells alone, then take the wires off the nets that changed
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_load: [llength $new_cells] buffers placed or resized, [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changes and mend the antennas that the new wires break
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_route -output_drc $reports/eco_load_drc.rpt -droute_end_iter 64 -verbose 1
for {set pass 1} {$pass <= 3} {incr pass} {
  set antennas [check_antennas -report_file $reports/eco_load_antennas.rpt]
  if {$antennas == 0} {
    break
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route -output_drc $reports/eco_load_drc.rpt -droute_end_iter 64 -verbose 1
}
set markers [detailed_route_num_drvs]
puts "eco_load: $antennas antenna violations, $markers rule markers"
if {$markers > 0 || $antennas > 0} {
  stop_flow "the load buffers did not route clean"
}

# The limits must now hold, and timing must be no worse
extract_corners
set setup_now [worst_slack max slow]
set hold_now [expr {min([worst_slack min fast], [worst_slack min slow])}]
set over_now [capacitance_violators]
set slews [llength [slew_violators]]
puts "eco_load: after the buffers, [llength $over_now] pins over their capacitance limit, $slews over the slew limit, setup $setup_now ns, hold $hold_now ns"
if {[llength $over_now] || $slews > 0 || $setup_now < min($setup, 0) - 0.005 || $hold_now < min($hold, 0)} {
  stop_flow "the load ECO left pins over a limit or made timing worse"
}
write_db $build/6_load.odb
