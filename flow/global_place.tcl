# Global placement and scan stitching

source flow/settings.tcl
source flow/measure.tcl

read_db $build/3_scan.odb
read_timing_libraries
read_constraints
read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Record the cell area entering placement
set areas [cell_areas]
set entering [expr {[dict get $areas cells] + [dict get $areas taps]}]
set free [free_core_area $macro_halo]
set report [open $reports/utilization.rpt w]
puts $report [format "cells_um2 %.1f" [dict get $areas cells]]
puts $report [format "taps_um2 %.1f" [dict get $areas taps]]
puts $report [format "free_core_um2 %.1f" $free]
puts $report [format "utilization %.4f" [expr {$entering / $free}]]
close $report
puts [format "place: %.0f um2 of cells and taps enter placement, utilization %.2f%%" $entering [expr {100 * $entering / $free}]]

# First placement, for the chain order
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters $npc_notch_cells -left 1 -right 1
global_placement -density $placement_density -random_seed $placement_seed

# Clock domain of a register, traced back through buffers and clock gates to a port
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order for a chain: up the western half of its slice in bands, down the eastern half
proc chain_order {insts} {
  set placed [lmap inst $insts {list $inst {*}[centre $inst]}]
  set placed [lsort -real -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {increasing decreasing} {
    set banded [lmap item $part {list [lindex $item 0] [lindex $item 1] [expr {int([lindex $item 2] / 40.0)}]}]
    set banded [lsort -$direction -integer -index 2 [lsort -real -index 1 $banded]]
    foreach item $banded {
      lappend order [lindex $item 0]
    }
  }
  return $order
}


# Group the scan flops by clock domain
set clock_ports {}
foreach clock [dict keys $scan_chains] {
  foreach source [get_property [get_clocks $clock] sources] {
    dict set clock_ports [get_name $source] $clock
  }
}
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set port [clock_port_of $inst]
  if {![dict exists $clock_ports $port]} {
    stop_flow "scan flop [$inst getName] is clocked from '$port', which no chain serves"
  }
  dict lappend domains [dict get $clock_ports $port] $inst
}

# Stitch each domain's chains by location
set chain_report [open $reports/scan_chains.rpt w]
dict for {clock chains} $scan_chains {
  set flops [lsort -real -index 1 [lmap inst [dict get $domains $clock] {list $inst {*}[centre $inst]}]]
  set count [llength $flops]
  set chain_count [llength $chains]
  set index 0
  foreach chain $chains {
    set first [expr {$index * $count / $chain_count}]
    set last [expr {($index + 1) * $count / $chain_count - 1}]
    set order [chain_order [lmap item [lrange $flops $first $last] {lindex $item 0}]]

    # Keep a synchronizer's first stage off the end of the chain
    set end [expr {[llength $order] - 1}]
    for {set position $end} {$position >= 0} {incr position -1} {
      if {![string match $synchronizer_first_stage [[lindex $order $position] getName]]} break
    }
    if {$position < $end} {
      set order [concat [lrange $order 0 [expr {$position - 1}]] [lrange $order [expr {$position + 1}] end] [list [lindex $order $position]]]
    }

    set previous [port_net scan_in\[$chain\]]
    foreach inst $order {
      set input [$inst findITerm SCD]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # Replace the constant on the scan output with the chain's last flop
    set output [$block findBTerm scan_out\[$chain\]]
    set tied [$output getNet]
    $output disconnect
    if {$tied ne "NULL"} {
      set driver [$tied getFirstOutput]
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $tie_cell && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $tied
      }
    }
    $output connect $previous
    puts $chain_report "chain $chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    puts "place: chain $chain in $clock, [llength $order] flops"
    incr index
  }
}
close $chain_report

# Fold buffers and inverter pairs on a net into the net itself
# Synthesis drives the clock gates' SCE pins and the core reset through inverter pairs, which
# would otherwise stay outside the trees as slow nets across the die.
proc fold_repeaters {net} {
  set folded 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {__(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} continue
      set middle [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      if {$middle eq "NULL" || [llength [$middle getBTerms]]} continue
      set stages [list [list $inst $middle]]
      if {$kind eq "inv"} {
        foreach load [$middle getITerms] {
          if {[$load getInst] eq $inst} continue
          set second [$load getInst]
          set output [$second findITerm Y]
          if {![string match *__inv_* [[$second getMaster] getName]] || [$output getNet] eq "NULL"
              || [llength [[$output getNet] getBTerms]]} {
            set stages {}
            break
          }
          lappend stages [list $second [$output getNet]]
        }
        if {[llength $stages] < 2} continue
        set ends [lrange $stages 1 end]
      } else {
        set ends $stages
      }
      foreach stage $ends {
        lassign $stage cell output
        foreach load [$output getITerms] {
          if {[$load getInst] eq $cell || [$load getIoType] ne "INPUT"} continue
          $load disconnect
          $load connect $net
        }
      }
      foreach stage $stages {
        lassign $stage cell output
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        incr folded
      }
      set found 1
      break
    }
  }
  return $folded
}

# Net ahead of the buffers and inverter pairs that drive a net
proc repeater_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__buf_* $master]} {
      set upstream [[$inst findITerm A] getNet]
    } elseif {[string match *__inv_* $master]} {
      set middle [[$inst findITerm A] getNet]
      set first [$middle getFirstOutput]
      if {$first eq "NULL" || ![string match *__inv_* [[[$first getInst] getMaster] getName]]} {
        return $net
      }
      set upstream [[[$first getInst] findITerm A] getNet]
    } else {
      return $net
    }
    if {$upstream eq "NULL" || [llength [$net getBTerms]]} {
      return $net
    }
    set net $upstream
  }
}

# Nets that drive more than a given count of register reset and set pins
proc reset_nets {limit} {
  global block
  set counts [dict create]
  foreach inst [$block getInsts] {
    foreach pin {RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict incr counts [[$iterm getNet] getName]
      }
    }
  }
  set nets {}
  dict for {name count} $counts {
    if {$count > $limit} {
      lappend nets [$block findNet $name]
    }
  }
  return $nets
}

# Fold the repeaters ahead of the scan enable and the large reset nets, and hold these nets out
# of the timing-driven placement, whose repair would chain buffers along them
set enable_net [port_net $scan_enable]
set folded [fold_repeaters $enable_net]
set tree_nets [list $enable_net]
foreach net [reset_nets $tree_min_loads] {
  set source [repeater_source $net]
  set pins [llength [$net getITerms]]
  incr folded [fold_repeaters $source]
  if {[llength [$source getITerms]] < $pins} {
    set source $net
  }
  lappend tree_nets $source
}
foreach net $tree_nets {
  set_dont_touch [get_nets [$net getName]]
}

# Placement with timing
global_placement -timing_driven -density $placement_density -random_seed $placement_seed
foreach net $tree_nets {
  unset_dont_touch [get_nets [$net getName]]
}
puts "place: $folded repeaters folded into the scan enable and the reset nets"

# Hand the tree nets to the placement stage, which builds their trees on legal sites
odb::dbStringProperty_create $block flow_tree_nets [join [lmap net $tree_nets {$net getName}] "\n"]

write_db $build/4_1_global.odb
