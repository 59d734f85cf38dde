# Hand-off views, one corner a session

source flow/settings.tcl

# One corner alone, so the fast view keeps the fast clock-to-output
set corner $::env(VIEW_CORNER)
set corner_libs [dict create \
  slow $cell_kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  typical $cell_kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  fast $cell_kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set corner_rules [dict create slow max typical nom fast min]
read_db $build/7_final.odb
read_liberty [dict get $corner_libs $corner]
foreach view $sram_libs {
  read_liberty $view
}

# Read the constraints without the input drivers, which the model would count into every arc
set views $::env(VIEWS_DIR)
file mkdir $views
set source [open $sdc_file]
set filtered [open $views/view_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered
set sdc_file $views/view_$corner.sdc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Extract with the corner's own rules
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
write_spef $views/toadflax_demod_$corner.spef
read_spef $views/toadflax_demod_$corner.spef

# Timing model, and the abstract once
write_timing_model -library_name toadflax_demod_$corner $views/toadflax_demod_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/toadflax_demod.lef
}
puts "views: $corner written"
