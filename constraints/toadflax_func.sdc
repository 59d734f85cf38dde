# Toadflax-DEMOD functional mode

# Clocks
set core_period 12.82
set apb_period 40.0
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode straps
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Design limits
# The SRAM address and mask pins ask for 0.04 ns, which no approved driver meets. The flow's run-time
# SRAM views hold them to 0.2 ns instead, and this design-wide limit binds every other net.
set_max_transition 0.75 [current_design]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their own delays get twice the margin, and their setup and
# hold checks grow by as much on both sides.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

source /opt/signoff/sdc.tcl

# Sample port
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4.6 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_output_delay {*}$core_outside -max 4.6 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# Bit port
set_input_delay {*}$core_outside -max 5.1 [get_ports bit_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports bit_ready]
set_output_delay {*}$core_outside -max 5.1 [get_ports {bit_data[*] bit_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {bit_data[*] bit_valid}]

# Scan ports of the core chains
set core_other [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $core_other [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max $core_other [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# APB
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 16.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 16.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Interrupt and the APB scan chain
set apb_other [expr {0.4 * $apb_period}]
set_output_delay {*}$apb_outside -max $apb_other [get_ports {irq scan_out[8]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {irq scan_out[8]}]
set_input_delay {*}$apb_outside -max $apb_other [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[8]}]

# Clock-domain crossings
# The clocks are asynchronous. Every path between them ends on a synchronizer's first stage or on a
# register that loads held control or snapshot data only after its qualifier has been synchronized, so
# each path is bounded to one core period and its hold check is meaningless.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk] ;# asynchronous crossing, bounded above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk] ;# asynchronous crossing, bounded above

# Resets
# Both resets are asserted asynchronously and released through two-flop reset synchronizers, so they
# carry no clock. The bound keeps the assertion and the synchronizer inputs within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}] ;# asynchronous resets, bounded above

# Correlators
# The branch-metric unit's correlators read the front end's sample and index registers, which load
# at the end of cycle 3 of a running slot, and the unit's start and index flags, and they feed the
# correlation registers, which load only at the end of cycle 1 of a running slot. No such input
# changes at the end of cycle 0: the unit's assertion correlator_inputs_held checks that in every
# simulation. These paths therefore have two cycles, and their hold check stays at the launch edge.
# The flat netlist names registers with dots, and synthesis, which keeps the units, with slashes.
proc toadflax_registers {patterns} {
  set cells [get_cells -quiet [string map {/ .} $patterns]]
  if {[llength $cells] == 0} {
    set cells [get_cells -quiet $patterns]
  }
  if {[llength $cells] == 0} {
    error "toadflax_func.sdc: no register matches $patterns"
  }
  return $cells
}
set correlator_inputs [toadflax_registers {u_input/bmu_sample0_* u_input/bmu_sample1_* u_input/bmu_index5* u_bmu/started* u_bmu/select_index5*}]
set correlator_outputs [toadflax_registers {u_bmu/corr_i* u_bmu/corr_q*}]
set_multicycle_path 2 -setup -from $correlator_inputs -to $correlator_outputs ;# two-cycle correlators, see above
set_multicycle_path 1 -hold -from $correlator_inputs -to $correlator_outputs ;# hold at the launch edge, see above
