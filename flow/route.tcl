# Global route, antenna repair and detailed route

source flow/settings.tcl
source flow/measure.tcl

# Both corners, each with the SRAMs' typical views
define_corners slow fast
read_db $build/5_cts.odb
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
read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters $npc_notch_cells -left 1 -right 1

# Global route
# The lower layers lose most to pin access and the met1 rails, so they are cut hardest. The
# adjustments are set here and not before placement, where the placer would read them too.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
# Let global routing through its overflow. On this design it reads about 60,000 tracks
# over, mostly on met1 and met3, yet detailed routing closes to no marker in about ten
# minutes (run r05), so the detailed route is judged instead.
if {![info exists allow_congestion]} {
  set allow_congestion 1
}
global_route -congestion_report_file $reports/congestion.rpt -verbose {*}[expr {$allow_congestion ? "-allow_congestion" : ""}]

# Repair timing on the global routes
# Slew is mended with a margin, because the extracted wires of some nets come out heavier: the
# drivers of the nets over the limit less the margin are upsized, and only the nets that are
# then still over a limit itself get buffers. In the crowded rows the global routes detour
# some nets, and buffers put along such a detour are routed round the congestion again: with
# buffers for the whole margin one branch-metric net of 0.2 pF became five buffers and 0.8 pF,
# and the worst setup went from -0.216 to -2.195 ns, where sizing alone left it at -0.216 ns
# with 12 pins over the limit (run r20).
set route_slew_margin 20
set source [open $sdc_file]
if {![regexp -line {^\s*set_max_transition\s+([\d.]+)\s+\[current_design\]} [read $source] -> slew_limit]} {
  stop_flow "no set_max_transition on the design in $sdc_file"
}
close $source
estimate_parasitics -global_routing
with_output_to_variable slack {report_wns -digits 3}
puts "route: global routes, [string trim $slack]"
global_route -start_incremental
set_max_transition [expr {$slew_limit * (100 - $route_slew_margin) / 100.0}] [current_design]
without_straps {
  estimate_parasitics -global_routing
  puts "route: [size_slew_drivers 3] drivers upsized for slew with the margin"
}
set_max_transition $slew_limit [current_design]
without_straps {
  estimate_parasitics -global_routing
  set over [limit_nets]
  set held [hold_nets_except $over]
  repair_design
  release_nets $held
}
estimate_parasitics -global_routing
with_output_to_variable slack {report_wns -digits 3}
puts "route: [llength $over] nets over a limit repaired, [string trim $slack]"
# Setup repair changes a few cells at a time, each timed. Sized all together, 6,600 to 8,900
# cells changed, most on paths that met, and the incremental global route then led their nets
# round the congestion and lost 0.5 to 1.3 ns (run r20).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap -few_cells
puts "route: [buffer_bare_ports $buffer_cell] ports buffered again after the repair"
puts "route: [pull_in_launches $route_setup_margin $sizing_path_count 3 -global_routing] registers pulled in"
puts "route: [size_worst_paths $route_setup_margin $sizing_path_count $sizing_rounds] cells upsized on the worst paths"

# Upsize the drivers of the nets that the timing repair left over the slew limit, then repair hold
without_straps {
  estimate_parasitics -global_routing
  puts "route: [size_slew_drivers 3] drivers upsized for slew"
}
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.12
detailed_placement
global_route -end_incremental

# Slews and timing on the repaired global routes
without_straps {
  estimate_parasitics -global_routing
  report_slew route
}
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3 > $reports/route_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3 > $reports/route_hold_$corner.rpt
}
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/route_setup_paths.rpt
with_output_to_variable slack {report_wns -digits 3; report_tns -digits 3; report_wns -min -digits 3}
puts "route: repaired on global routes, [join [split [string trim $slack] \n] {, }]"

# Put a diode beside the SRAM pins of each net that drives them
# The SRAM pins are small met4 shapes, and the layout tool's antenna check passed a data net into
# one of them that sign-off's check failed (met4 side-area ratio 1202 against 400, trial w1 of run
# r14). With a diode on the net the limit is over 2,600 in either check.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set protected [dict create]
global_route -start_incremental
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    if {[dict exists $protected [$net getName]]} continue
    if {[lsearch -glob [lmap pin [$net getITerms] {[[$pin getInst] getMaster] getName}] $tie_cell] >= 0} continue
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master sram_diode_[dict size $protected]]
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    dict set protected [$net getName] 1
  }
}
detailed_placement
global_route -end_incremental
puts "route: [dict size $protected] SRAM input nets given a diode"

# Repair antennas on the global routes, with margin for the detailed route
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose -report_file_name $reports/route_placement.rpt
check_antennas -report_file $reports/antenna_global.rpt

# Detailed route
if {![info exists route_iterations]} {
  set route_iterations 64
}
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Repair the antennas that the detailed routes still break, and route the diodes
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $reports/antenna_route_$round.rpt]
  puts "route: $antennas antenna violations after detailed routing, round $round"
  if {$antennas == 0} {
    break
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

# Stop on any marker the router leaves
set markers [detailed_route_num_drvs]
puts "route: $markers rule markers after detailed routing"
if {$markers > 0} {
  stop_flow "detailed routing left $markers rule markers"
}

write_db $build/6_route.odb
write_def $build/6_route.def
