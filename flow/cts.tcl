# Clock trees and timing repair

source flow/settings.tcl
source flow/measure.tcl

# Both corners, each with the SRAMs' typical views
define_corners slow fast
read_db $build/4_place.odb
set fast_lib $cell_kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {slow fast} lib [list $slow_lib $fast_lib] {
  read_liberty -corner $corner $lib
  foreach view $sram_libs {
    read_liberty -corner $corner $view
  }
}
set_dont_use $dont_use
read_constraints
read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters $npc_notch_cells -left 1 -right 1

# Build the trees
# The SRAM clock pins stay on the root net. The tree builder balances them with the registers
# around them, which the clock report shows per macro. Tree wires are not bounded in length.
# A 300 um bound kept them short while the branch-metric unit had 49,000 cells (run r14). With
# 38,000 it costs 1.9 ns of latency at ss, and that layout missed setup after the ECO (run
# r18). The tree may spend up to 0.3 ns of skew on the data paths. With the skew held to 0.15 ns,
# the branch-metric and ACS paths missed by 0.37 ns after routing (run r08, trial b2), and
# with the skew freed by 0.30 ns. Clock gates may be copied, each copy beside a group of its
# registers: from the placement of run r12 that took 0.42 ns off the tree's latency and lost
# 0.14 ns less on the global routes (run r14, trial D).
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -buf_list $clock_buffers -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -max_skew 0.45 -useful_skew 0.3 -max_slew 0.16 -sink_clustering_size 48 -sink_clustering_max_diameter 200 -apply_ndr none \
  -clone_clock_gates

# Count the port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/cts_setup_paths_unrepaired.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/cts_hold_paths_unrepaired.rpt
with_output_to_variable slack {report_wns -digits 3}
puts "cts: before repair, [string trim $slack]"

# Repair slew and load, then setup at the slow corner and hold at both
without_straps {
  estimate_parasitics -placement
  repair_design
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
puts "cts: [buffer_bare_ports $buffer_cell] ports buffered again after the repair"
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.12
source flow/recover.tcl
detailed_placement
if {[catch {check_placement -verbose -report_file_name $reports/cts_placement.rpt} message]} {
  stop_flow "check_placement: $message"
}

# Reports
without_straps {
  estimate_parasitics -placement
  report_slew cts
}
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/cts_hold_paths.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3 > $reports/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3 > $reports/cts_hold_$corner.rpt
}
report_tns -digits 3 > $reports/cts_tns.rpt
report_tns -min -digits 3 >> $reports/cts_tns.rpt
set clock_report $reports/cts_clocks.rpt
source scripts/clock_report.tcl

write_db $build/5_cts.odb
write_def $build/5_cts.def
