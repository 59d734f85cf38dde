# Global placement, scan stitching and the scan enable tree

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

# Centre of an instance in microns
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]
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

# Net on a port, made if the port has none
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    stop_flow "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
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

# Split loads into groups of at most limit, halving the box along its longer side
# The cut goes through the middle of the box rather than at the median load, so that a group
# never reaches across a gap to a few outlying loads.
proc split_by_place {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set middle [expr {$axis == 1 ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
  set low {}
  set high {}
  foreach load $loads {
    if {[lindex $load $axis] < $middle} {
      lappend low $load
    } else {
      lappend high $load
    }
  }
  if {![llength $low] || ![llength $high]} {
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
  }
  concat [split_by_place $low $limit] [split_by_place $high $limit]
}

# Make a buffer at a place in microns, driving the given loads from a new net
proc drive_loads {master name net_name loads x y} {
  global block dbu
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $net_name]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm X] connect $net
  set box [$buffer getBBox]
  $buffer setLocation [expr {round($x * $dbu) - [$box getDX] / 2}] [expr {round($y * $dbu) - [$box getDY] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Point in the core nearest to a port's pin
proc pin_place {name} {
  global block dbu
  set pin [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
  list $x $y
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
detailed_placement

# Reach a load from a point through repeaters at most the trunk reach apart
proc bridge {prefix load load_x load_y x y} {
  global tree_trunk_buffer tree_trunk_reach buffers
  set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
  set count [expr {int(ceil($distance / $tree_trunk_reach)) - 1}]
  for {set step $count} {$step > 0} {incr step -1} {
    set fraction [expr {double($step) / ($count + 1)}]
    set repeater [drive_loads $tree_trunk_buffer ${prefix}_buf_repeater_$buffers ${prefix}_repeater_$buffers [list $load] \
      [expr {$x + ($load_x - $x) * $fraction}] [expr {$y + ($load_y - $y) * $fraction}]]
    set load [$repeater findITerm A]
    incr buffers
  }
  return $load
}

# Buffer tree of a net by location
# Leaf buffers serve small groups of pins by place and trunk buffers serve the leaves, up to one
# buffer amid the loads that the net's own driver reaches. Trunk wires longer than the reach get
# repeaters on the way, so that no net of a tree crosses the die.
proc build_tree {net prefix x y report} {
  global tree_leaf_buffer tree_leaf_fanout tree_trunk_buffer tree_trunk_fanout buffers
  set buffers 0
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    list $iterm {*}[centre [$iterm getInst]]
  }]
  set level 0
  while {$level == 0 || [llength $loads] > 1} {
    set fanout [expr {$level == 0 ? $tree_leaf_fanout : $tree_trunk_fanout}]
    set master [expr {$level == 0 ? $tree_leaf_buffer : $tree_trunk_buffer}]
    set next {}
    foreach group [split_by_place $loads $fanout] {
      set middle_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set middle_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]

      # Stand on the load nearest the middle, which lies in the rows rather than in a macro or its halo
      set nearest [lindex [lsort -real -index 0 [lmap load $group {
        list [expr {abs([lindex $load 1] - $middle_x) + abs([lindex $load 2] - $middle_y)}] {*}[lrange $load 1 2]
      }]] 0]
      lassign [lrange $nearest 1 2] middle_x middle_y
      if {$level > 0} {
        set group [lmap load $group {list [bridge $prefix {*}$load $middle_x $middle_y]}]
      }
      set buffer [drive_loads $master ${prefix}_buf_${level}_$buffers ${prefix}_${level}_$buffers \
        [lmap load $group {lindex $load 0}] $middle_x $middle_y]
      puts $report [format "%s %d %.1f %.1f %d" [$buffer getName] $level $middle_x $middle_y [llength $group]]
      [$buffer findITerm A] connect $net
      lappend next [list [$buffer findITerm A] $middle_x $middle_y]
      incr buffers
    }
    set loads $next
    incr level
  }
  set top [bridge $prefix {*}[lindex $loads 0] $x $y]
  if {[$top getNet] eq "NULL"} {
    $top connect $net
  }
  return [list $buffers $level]
}

# The scan enable gets a root buffer at its pin, each reset net a tree from its driver
set report [open $reports/buffer_trees.rpt w]
lassign [pin_place $scan_enable] x y
lassign [build_tree $enable_net scan_en $x $y $report] count levels
set root [drive_loads $tree_trunk_buffer scan_en_buf_root scan_en_root [lmap iterm [$enable_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  set iterm
}] $x $y]
[$root findITerm A] connect $enable_net
puts "place: [expr {$count + 1}] buffers in [expr {$levels + 1}] levels on $scan_enable, $folded repeaters folded in"
set index 0
foreach net [lrange $tree_nets 1 end] {
  set driver [[$net getFirstOutput] getInst]
  lassign [centre $driver] x y
  set pins [llength [$net getITerms]]
  lassign [build_tree $net reset$index $x $y $report] count levels
  puts "place: $count buffers in $levels levels on [$net getName] for [expr {$pins - 1}] pins, from [$driver getName]"
  incr index
}
close $report

# Keep the trees' buffers through the later repairs
# Sizing for area sees no wires on nets under case analysis and would shrink the scan enable's. The
# nets stay free, so that repair with the straps lifted can split a leaf whose flops timing repair moved.
set_dont_touch [get_cells -quiet {scan_en_buf_* reset*_buf_*}]

# Give each tied pin a tie cell of its own beside it
# A tie net that runs across the die to an SRAM pin breaks the antenna rule on met4.
foreach port {LO HI} {
  repair_tie_fanout -separation $tie_separation [get_lib_pins */$tie_cell/$port]
}

# Buffers at the ports
# buffer_ports leaves out inputs under case analysis, so test_mode gets its buffer by hand.
buffer_ports -inputs -outputs
insert_buffer -net $test_mode -buffer_cell $buffer_cell -location [pin_place $test_mode] \
  -buffer_name ${test_mode}_buf -net_name ${test_mode}_buffered
global_connect

# Repair slew, load and fanout, then legal sites
without_straps {
  estimate_parasitics -placement
  repair_design
}
detailed_placement
estimate_parasitics -placement

# Record the paths as the logic left them, for the RTL
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths_unrepaired.rpt
report_wns -digits 3 > $reports/wns_unrepaired.rpt
report_tns -digits 3 > $reports/tns_unrepaired.rpt

# Setup repair by sizing and buffering only, so that the logic keeps its form
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
puts "place: [buffer_bare_ports $buffer_cell] ports buffered again after the repair"
detailed_placement
if {[catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]} {
  stop_flow "check_placement: $message"
}
without_straps {
  estimate_parasitics -placement
  report_slew place
}

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog -remove_cells [list $tap_cell] $build/4_place.v
