# SRAM pin transitions

set corner $::env(CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram_lib $::env(SRAM_LIBS) {
  read_liberty $sram_lib
}
read_verilog $::env(NETLIST)
link_design $::env(BLOCK)
read_spef $::env(SPEF)
suppress_msg 1010
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# Find the worst transition of each pin group of each macro
set report [open $::env(OUT) w]
puts $report [format "%-28s %-7s %9s  %s" macro pins "worst ns" pin]
set groups 0
foreach cell [get_cells -hierarchical -filter "is_memory == 1"] {
  set worst [dict create]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    regsub {\[.*} $port {} group
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      puts "sram_pins: FAIL, no transition at [get_full_name $pin]"
      exit 1
    }
    if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slew $port]
    }
  }
  foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] slew port
    puts $report [format "%-28s %-7s %9.3f  %s" [get_full_name $cell] $group $slew $port]
    incr groups
  }
}
close $report
if {$groups == 0} {
  puts "sram_pins: FAIL, no SRAM pin found"
  exit 1
}
puts "sram_pins: $groups pin groups at $corner written to $::env(OUT)"
