# Fill, final checks and the final views

source flow/settings.tcl
source flow/measure.tcl

# Both corners, each with the SRAMs' typical views
define_corners slow fast
read_db $build/6_load.odb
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

# Put fill_1 in the free site beside each padded cell before the decaps go in
# The site that the placement padding keeps is often part of a wider gap, which a decap then
# fills right up to the cell, and a decap against and2_0 breaks npc.2 (13 markers in run r10).
set block [ord::get_db_block]
set fill_master [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
set site_width [$fill_master getWidth]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[$fill_master getSite] getHeight]
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
set guards 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $tie_cell {*}$npc_notch_cells]} continue
  set box [$inst getBBox]
  set y [$box yMin]
  if {![dict exists $rows $y]} continue
  foreach x [list [expr {[$box xMin] - $site_width}] [$box xMax]] {
    set orient ""
    foreach span [dict get $rows $y] {
      lassign $span low high row_orient
      if {$x >= $low && $x + $site_width <= $high} {
        set orient $row_orient
      }
    }
    if {$orient eq ""} continue
    set free 1
    foreach span [dict get $taken $y] {
      lassign $span low high
      if {$low < $x + $site_width && $high > $x} {
        set free 0
        break
      }
    }
    if {!$free} continue
    set fill [odb::dbInst_create $block $fill_master FILLER_npc_$guards]
    $fill setOrient $orient
    $fill setLocation $x $y
    $fill setPlacementStatus PLACED
    dict lappend taken $y [list $x [expr {$x + $site_width}]]
    incr guards
  }
}
puts "finish: $guards fill cells beside padded cells"

# Fill the rows: decap where three sites or more are free, plain fill in the rest
filler_placement -prefix FILLER_ {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

# Check placement, antennas and the routing rules
if {[catch {check_placement -verbose -report_file_name $reports/final_placement.rpt} message]} {
  stop_flow "check_placement: $message"
}
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
drt::check_drc -output_file $reports/final_drc.rpt
set markers 0
if {[file exists $reports/final_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [read [open $reports/final_drc.rpt]]]
}
puts "finish: $antennas antenna violations, $markers routing rule markers"

# Final database, DEF and netlist, written before any extraction
write_db $build/7_final.odb
write_def $build/final.def
write_verilog $build/final.v

# Extract each corner with its own RC rules
# The extraction refuses a layout with shorts. Timing then falls back on placement estimates,
# which the log and the reports' names say.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extracted 1
foreach corner {slow fast} rules {max min} {
  if {[catch {extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre} message]} {
    puts "finish: no extraction ($message), timing on placement estimates"
    set extracted 0
    break
  }
  write_spef $build/final_$corner.spef
}
if {$extracted} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/final_$corner.spef
  }
} else {
  estimate_parasitics -placement
  file delete $build/final_slow.spef $build/final_fast.spef
  set fd [open $reports/final_parasitics.rpt w]
  puts $fd "placement estimates: the routed layout has shorts, which the extraction refuses"
  close $fd
}

# Timing at both corners
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/final_hold_paths.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3 > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3 > $reports/final_hold_$corner.rpt
}
report_tns -digits 3 > $reports/final_tns.rpt
report_tns -min -digits 3 >> $reports/final_tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
set clock_report $reports/final_clocks.rpt
source scripts/clock_report.tcl

# Area and utilization
set areas [cell_areas {FILLER_*}]
set free [free_core_area $macro_halo]
set report [open $reports/final_area.rpt w]
puts $report [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
puts $report [format "cells_um2 %.1f" [dict get $areas cells]]
puts $report [format "taps_um2 %.1f" [dict get $areas taps]]
puts $report [format "fill_um2 %.1f" [dict get $areas skipped]]
puts $report [format "utilization %.4f" [expr {([dict get $areas cells] + [dict get $areas taps]) / $free}]]
close $report
foreach name {final_setup_slow final_hold_fast final_hold_slow final_tns final_area} {
  puts "finish: $name\n[string trim [read [open $reports/$name.rpt]]]"
}
