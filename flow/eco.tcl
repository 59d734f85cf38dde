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
set_placement_padding -masters $npc_notch_cells -left 1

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

# Setup to reach by the flow's own extraction, which reads about 0.2 ns below sign-off's
set eco_setup_margin 0.05

load_parasitics
set setup [worst_slack max slow]
set hold [expr {min([worst_slack min fast], [worst_slack min slow])}]
without_straps {
  set slews [report_slew eco_before]
}
puts "eco: routed design, setup $setup ns at the slow corner, hold $hold ns, $slews pins over the slew limit"
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/eco_setup_paths_before.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/eco_hold_paths_before.rpt

if {$setup >= $eco_setup_margin && $hold >= 0 && $slews == 0} {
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

# Mend the misses inside an incremental global route, by sizing alone for slew and setup
# Buffers that the repairs add here find no room near their nets in the full rows, and their
# detours cost more than they gain, so only hold gets new cells.
global_route -start_incremental
without_straps {
  puts "eco: [size_slew_drivers 3] drivers upsized for slew"
}
if {[worst_slack max slow] < $eco_setup_margin} {
  puts "eco: [size_worst_paths $eco_setup_margin $sizing_path_count $sizing_rounds] cells upsized on the worst paths"
}
if {[worst_slack min fast] < 0 || [worst_slack min slow] < 0} {
  repair_timing -hold -hold_margin 0.0
}

# Legalize the new and resized cells
# The rows are full here, so the neighbours may shift to make room rather than the new cells
# landing far from their nets. Every net of a moved cell is routed again below.
detailed_placement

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

# Route the changes, then mend the antennas that the new wires break
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
  puts "eco: $antennas antenna violations, round $round"
  if {$antennas == 0} {
    break
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
set markers [detailed_route_num_drvs]
puts "eco: $markers rule markers after the ECO route"

write_db $build/6_eco.odb
write_def $build/6_eco.def

# Timing after the ECO, which gives way to the routed design if it made matters worse
# A setup loss of up to 0.05 ns is borne, since the ECO mends slews at the same time.
load_parasitics
set setup_after [worst_slack max slow]
set hold_after [expr {min([worst_slack min fast], [worst_slack min slow])}]
without_straps {
  set slews_after [report_slew eco_after]
}
puts "eco: after the ECO, setup $setup_after ns at the slow corner, hold $hold_after ns, $slews_after pins over the slew limit"
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/eco_setup_paths_after.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/eco_hold_paths_after.rpt
if {$markers > 0 || $setup_after < min($setup, 0) - 0.05 || $hold_after < min($hold, 0) || $slews_after > $slews} {
  puts "eco: the ECO made matters worse, so the routed design passes through"
  file copy -force $build/6_route.odb $build/6_eco.odb
  file copy -force $build/6_route.def $build/6_eco.def
}
