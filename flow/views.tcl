# Hand-off views

source flow/settings.tcl

set view $::env(VIEW)
set views $::env(VIEWS_DIR)
set work $views/work
file mkdir $work
read_db $build/7_final.odb

# Write the abstract and the netlist with supplies
# The abstract covers met5 whole, over the straps too. scripts/abstract_lef.py opens met5 again
# before the LEF is handed off.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $work/$top.lef
  write_verilog -include_pwr_gnd $views/${top}_pg.v
  puts "views: abstract and supply netlist written"
  exit
}

# Load this corner alone
# With several corners loaded the fast model takes the slow clock-to-output and hides hold misses.
read_liberty $cell_kit/lib/sky130_fd_sc_hd__$view.lib
foreach sram_lib $sram_libs {
  read_liberty $sram_lib
}

# Read the parasitics that sign-off timed at this corner
# Extracting here with the same rules gave 5 to 7% more wire capacitance than sign-off's, and put
# the slow corner 0.125 ns short of sign-off's setup slack (-0.026 ns against 0.099 ns).
read_spef $::env(VIEW_SPEF)

# Read the constraints without the input drivers
# A driving cell on the clock ports would be counted into every arc of the model, and again by
# the driver that the chip puts in front of the block.
set source [open $sdc_file]
set filtered [open $work/${view}.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered
set sdc_file $work/${view}.sdc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name ${top}_$view $views/${top}_$view.lib

# Write the function constraints once more as the timer holds them
# The project's constraints set the port budgets through a helper of the sign-off command, which
# the chip's tools may not have. This copy names the reference clock pins instead.
if {$view eq "ss_100C_1v60"} {
  write_sdc -no_timestamp $views/${top}_func_flat.sdc
}
puts "views: $view written"
