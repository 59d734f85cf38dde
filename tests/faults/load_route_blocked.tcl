# Load ECO fault: a buffer walled in

# Give the SRAM output that the load ECO buffers a capacitance limit of 6 fF, which the
# buffer's input meets, and cover met1 to met4 within 5 um of each new buffer before the
# route, so that the router cannot reach its pins. The stage must stop on the markers.
rename read_constraints read_released_constraints
proc read_constraints {} {
  read_released_constraints
  set pin [get_pins -quiet {u_sample_mem_a.u_macro/dout0\[9\]}]
  if {![llength $pin]} {
    stop_flow "fault: no pin u_sample_mem_a.u_macro/dout0\[9\]"
  }
  set_max_capacitance 0.006 $pin
}

rename detailed_route route_without_walls
proc detailed_route {args} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  set walls 0
  foreach inst [$block getInsts] {
    if {![string match load_buffer* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach layer {met1 met2 met3 met4} {
      odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] - $margin}] \
        [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
      incr walls
    }
  }
  puts "fault: $walls walls round the new buffers"
  route_without_walls {*}$args
}
