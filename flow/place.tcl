# Global placement, scan stitching and the scan enable tree

source flow/settings.tcl
source flow/measure.tcl

read_db $build/3_scan.odb
read_timing_libraries
read_constraints
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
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

# Buffer tree for the scan enable, by location, at most scan_fanout loads a buffer
proc split_by_place {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_by_place [lrange $sorted $half end] $limit]
}

set enable_net [port_net $scan_enable]
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set loads [lmap iterm [$enable_net getITerms] {list $iterm {*}[centre [$iterm getInst]]}]
set level 0
set buffers 0
while {[llength $loads] > $scan_fanout} {
  set next {}
  foreach group [split_by_place $loads $scan_fanout] {
    set name scan_en_buf_${level}_$buffers
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block scan_en_${level}_$buffers]
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $enable_net
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set loads $next
  incr level
}
global_connect
puts "place: $buffers buffers in $level levels on $scan_enable"

# Keep the tree through the timing-driven steps, which would otherwise take it apart and rebuild it
set_dont_touch [get_cells scan_en_buf_*]
set_dont_touch [get_nets scan_en_*]

# Placement with timing, repair of slew, load and fanout, then legal sites
global_placement -timing_driven -density $placement_density -random_seed $placement_seed
estimate_parasitics -placement
repair_design
detailed_placement

# Record the paths as the logic left them, for the RTL
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths_unrepaired.rpt
report_wns -digits 3 > $reports/wns_unrepaired.rpt
report_tns -digits 3 > $reports/tns_unrepaired.rpt

# Setup repair by sizing and buffering only, so that the logic keeps its form
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
if {[catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]} {
  stop_flow "check_placement: $message"
}

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog -remove_cells [list $tap_cell] $build/4_place.v
