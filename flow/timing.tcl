# Timing of the placed design

source flow/settings.tcl
source flow/measure.tcl

read_db $build/4_place.odb
read_timing_libraries
read_constraints
read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Every endpoint must be constrained
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
set text [read [open $reports/unconstrained.rpt]]
if {[regexp {(\d+) unconstrained} $text -> count] && $count > 0} {
  stop_flow "$count unconstrained endpoints, listed in $reports/unconstrained.rpt"
}

# Worst paths and slack at the slow corner
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay max -format end -group_path_count 200 -digits 3 > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold_paths.rpt
report_wns -digits 3 > $reports/wns.rpt
report_tns -digits 3 > $reports/tns.rpt
report_worst_slack -max -digits 3 > $reports/worst_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

# Area after placement and repair
set areas [cell_areas {scan_en_buf_*}]
set free [free_core_area $macro_halo]
set report [open $reports/area.rpt w]
puts $report [format "placed_cells_um2 %.1f" [dict get $areas cells]]
puts $report [format "taps_um2 %.1f" [dict get $areas taps]]
puts $report [format "scan_enable_tree_um2 %.1f" [dict get $areas skipped]]
puts $report [format "placed_utilization %.4f" [expr {([dict get $areas cells] + [dict get $areas taps]) / $free}]]
close $report

puts "timing: [string trim [read [open $reports/wns.rpt]]]"
puts "timing: [string trim [read [open $reports/tns.rpt]]]"
