# Layout settings

set top toadflax_demod
set build $::env(LAYOUT_DIR)
set reports $build/reports
file mkdir $build $reports
set_thread_count $::env(THREADS)

# Kit
set cell_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef $cell_kit/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $cell_kit/lef/sky130_fd_sc_hd.lef
set slow_lib $cell_kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set buffer_cell sky130_fd_sc_hd__buf_8

# SRAM views, copied at run time without the 0.04 ns pin limit
set sram_views $::env(CELLS_DIR)/sram
set sram_libs [lsort [glob $sram_views/*.lib]]
set sram_lefs [lsort [glob $sram_views/*.lef]]

# Approved cells
set dont_use [split [string trim [read [open $::env(CELLS_DIR)/dont_use.txt]]] "\n"]

# Constraints
set sdc_file $::env(SDC_FILE)

# Floorplan
set target_utilization 0.48
set aspect_ratio 1.3
set core_margin 10.0
set macro_halo 10.0
set macro_channel 60.0
set edge_strip 20.0
set sram_top_pitch 6.9
set sram_top_offset 0.8
set tap_distance 14.0
set min_row_piece 20.0

# Macro columns, west to east, upper row first
set macro_columns {
  {A {u_sample_mem_b.u_macro u_sample_mem_a.u_macro} MY}
  {B {u_decision_mem_hi.u_macro u_decision_mem_lo.u_macro} R0}
  {C {u_out_mem_hi.u_macro u_out_mem_lo.u_macro} R0}
}

# Pins
set pin_sides {
  left   {s_axis_*}
  right  {bit_*}
  bottom {clk rst_n apb_* irq scan_* test_mode}
}
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Routing
set signal_layers met1-met4
set clock_layers met3-met4

# Power grid
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 56.0
set met5_strap_width 3.2
set met5_strap_pitch 180.0
set grid_connections {{met1 met4} {met4 met5}}

# Scan
set scan_enable scan_en
set scan_chains {
  core_clk {0 1 2 3 4 5 6 7}
  apb_clk {8}
}
set synchronizer_first_stage {*first_stage*}
set scan_buffer sky130_fd_sc_hd__buf_4
set scan_fanout 24

# Placement
set placement_density 0.62
set placement_seed 1
set setup_margin 0.1

# Read the kit, the SRAM views and the approved-cell restriction
proc read_libraries {} {
  global tech_lef cell_lef slow_lib sram_libs sram_lefs dont_use
  read_lef $tech_lef
  read_lef -library $cell_lef
  foreach view $sram_lefs {
    read_lef -library $view
  }
  read_liberty $slow_lib
  foreach view $sram_libs {
    read_liberty $view
  }
  set_dont_use $dont_use
}

# Read the constraints, failing on any query that matches nothing
proc read_constraints {} {
  global sdc_file
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::flow_loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_loose_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraints: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc_file} message]
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::flow_loose_$query ::$query
  }
  if {$failed} {
    error "reading $sdc_file failed: $message"
  }
}

# Stop the stage with a message
proc stop_flow {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# Read the timing views onto a saved database
proc read_timing_libraries {} {
  global slow_lib sram_libs dont_use
  read_liberty $slow_lib
  foreach view $sram_libs {
    read_liberty $view
  }
  set_dont_use $dont_use
}

# Overrides for an experiment or a test of the flow's own stops
if {[info exists ::env(FLOW_OVERRIDES)] && $::env(FLOW_OVERRIDES) ne ""} {
  source $::env(FLOW_OVERRIDES)
}
