# Load ECO fault: a limit below every buffer

# Give the SRAM output that the load ECO buffers a capacitance limit of 1 fF. The smallest
# input of an approved buffer or delay cell is 1.57 fF at ss (dlygate4sd3_1, buf_4 has
# 2.41 fF), so the pin stays over its limit with the buffer as its only load, and the stage
# must stop after the buffer is routed.
rename read_constraints read_released_constraints
proc read_constraints {} {
  read_released_constraints
  set pin [get_pins -quiet {u_sample_mem_a.u_macro/dout0\[9\]}]
  if {![llength $pin]} {
    stop_flow "fault: no pin u_sample_mem_a.u_macro/dout0\[9\]"
  }
  set_max_capacitance 0.001 $pin
}
