# Toadflax-DEMOD synthesis

set top $::env(TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries
# The slow corner comes first, since it sets the units, and the SRAMs' typical views last.
set dont_use [split [string trim [read [open $::env(DONT_USE_FILE)]]] "\n"]
read_liberty -dont_use $dont_use $::env(SLOW_LIB)
foreach library $::env(SRAM_LIBS) {
  read_liberty $library
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach view $::env(SRAM_LEFS) {
  read_lef $view
}

# Flops whose only scan twin is a drive-1 cell would leave scan with no approved cell
set_dont_use {sky130_fd_sc_hd__dfrtn_1 sky130_fd_sc_hd__dfbbp_1}

# Register policy
# Registers keep their names and polarity, and equal or constant ones stay, so that the sign-off
# comparison with the RTL pairs every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units kept apart for their counts
set top_text [read [open $::env(TOP_RTL)]]
set units {}
foreach unit $::env(UNITS) {
  if {[regexp -line "^\\s*(\\w+)\\s+(?:#\\s*\\(.*\\)\\s*)?$unit\\s*\\(" $top_text -> module]} {
    lappend units $module
  } else {
    puts "synth: unit $unit is not instantiated in $top"
  }
}
if {[llength $units]} {
  set_keep_hierarchy -in_place {*}$units
}

# Tie cells
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI} -per_port

# Design and constraints
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build the core logic for 0.8 ns more than the constraints ask, which the layout's clock
# skew, wires and scan take from the branch-metric paths
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]

# The draw decides where global placement puts the units. Of the four draws of these sources,
# seed 0 packed the ACS array and the register exchange into the south-west corner (3,092
# router markers), and seeds 2 (which -tries 4 rates best) and 3 left a traceback register 254
# and 280 um from the nearest spare cluster. Seed 1 routes clean within the spares' reach (run r25).
synthesize -stages $out/stages -seed 1
report_results
write_hints $out/hints

# Netlists and counts
write_netlist -flat -paths $out/$top.v
write_netlist $out/$top.hier.v
report_cell_usage > $out/units.rpt
report_design_area > $out/area.rpt
report_checks -path_delay max -group_path_count 20 > $out/paths.rpt
