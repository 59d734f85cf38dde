# Read-back timing of the hand-off views

set kind $::env(READ_BACK)
set out $::env(READ_BACK_OUT)
set corner $::env(READ_BACK_CORNER)
set block $::env(BLOCK)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

# Worst setup and hold slack at each signal port, one line a side
proc write_port_slacks {path ports} {
  set table [open $path w]
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
      }
      set slack ""
      foreach end $ends {
        set value [get_property $end slack]
        if {$value ne "" && ($slack eq "" || $value < $slack)} {
          set slack $value
        }
      }
      puts $table [join [list $name $direction $side $slack] "\t"]
    }
  }
  close $table
}

if {$kind eq "model"} {
  # Abstract and timing model under an empty top
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(BLOCK_LEF)
  read_liberty $cell_lib
  read_liberty $::env(BLOCK_LIB)
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_TOP)

  # Compare the abstract's signal pins with the model's
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL"} {
    puts "read_back: FAIL, the LEF has no macro $block"
    exit 1
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend lef_pins [$mterm getName]
    }
  }
  set lib_pins {}
  foreach pin [get_pins -of_objects [get_cells $::env(BLOCK_INSTANCE)]] {
    lappend lib_pins [get_property $pin lib_pin_name]
  }
  puts "read_back: [llength $lef_pins] LEF signal pins, [llength $lib_pins] Liberty pins"
  set only_lef [lmap pin $lef_pins {if {$pin in $lib_pins} continue; set pin}]
  set only_lib [lmap pin $lib_pins {if {$pin in $lef_pins} continue; set pin}]
  if {[llength $only_lef] || [llength $only_lib]} {
    puts "read_back: FAIL, pins only in the LEF: [lrange $only_lef 0 9]; only in the Liberty: [lrange $only_lib 0 9]"
    exit 1
  }
  read_sdc $::env(TOP_SDC)
} else {
  # Routed netlist with its parasitics and the block's own constraints
  read_liberty $cell_lib
  foreach sram_lib $::env(SRAM_LIBS) {
    read_liberty $sram_lib
  }
  read_verilog $::env(NETLIST)
  link_design $block
  read_spef $::env(SPEF)
  suppress_msg 1010
  set ::clock_tree_built 1
  read_sdc $::env(BLOCK_SDC)
  set_propagated_clock [all_clocks]
}

# Write the worst paths and each port's slack
set summary [open $out.summary w]
puts $summary "setup\t[worst_slack -max]"
puts $summary "hold\t[worst_slack -min]"
close $summary
set ports {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni {VPWR VGND}} {
    lappend ports $port
  }
}
write_port_slacks $out.ports $ports
puts "read_back: $kind $corner done"
