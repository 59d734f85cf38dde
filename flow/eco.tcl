# Timing ECO on the routed design

source flow/settings.tcl
source flow/measure.tcl

# Both corners, each with the SRAMs' typical views
define_corners slow fast
read_db $build/6_route.odb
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

# Parasitics: sign-off's own where they are given, else extracted here with each corner's rules
# The extraction refuses a layout with shorts. Timing then falls back on placement estimates,
# which the message says.
proc load_parasitics {} {
  global build
  set given [expr {[info exists ::env(SIGNOFF_SPEF_DIR)] && $::env(SIGNOFF_SPEF_DIR) ne ""}]
  foreach corner {slow fast} rules {max min} name {ss_100C_1v60 ff_n40C_1v95} {
    if {$given} {
      set spefs($corner) $::env(SIGNOFF_SPEF_DIR)/$name.spef
      continue
    }
    if {[catch {extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre} message]} {
      puts "eco: no extraction ($message), timing on placement estimates"
      estimate_parasitics -placement
      return
    }
    set spefs($corner) $build/eco_$corner.spef
    write_spef $spefs($corner)
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spefs($corner)
  }
}

# Worst slack of one side at one corner
proc worst_slack {side corner} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only -digits 4}
  set worst 1e30
  foreach {all group slack} [regexp -all -inline -line {^(\S.*?)\s+(-?[\d.]+)\s*$} $text] {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

load_parasitics
set setup [worst_slack max slow]
set hold [expr {min([worst_slack min fast], [worst_slack min slow])}]
puts "eco: routed design, setup $setup ns at the slow corner, hold $hold ns"
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/eco_setup_paths_before.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/eco_hold_paths_before.rpt

if {$setup >= 0 && $hold >= 0} {
  puts "eco: nothing to mend"
  write_db $build/6_eco.odb
  write_def $build/6_eco.def
  exit
}

# Record the cells as routed
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Mend the misses inside an incremental global route
global_route -start_incremental
if {$setup < 0} {
  repair_timing -setup -setup_margin 0.02 -skip_pin_swap
}
if {$hold < 0} {
  repair_timing -hold -hold_margin 0.05
}

# Legalize the new and resized cells around the others, which stay where they are
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changes, with antennas mended on the new wires
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

write_db $build/6_eco.odb
write_def $build/6_eco.def

# Timing after the ECO
load_parasitics
puts "eco: after the ECO, setup [worst_slack max slow] ns at the slow corner, hold [worst_slack min fast] ns fast and [worst_slack min slow] ns slow"
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/eco_setup_paths_after.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/eco_hold_paths_after.rpt
