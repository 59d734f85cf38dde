# Legal placement, the scan enable and reset trees, tie cells, port buffers and repair

source flow/settings.tcl

read_db $build/4_2_spares.odb
read_timing_libraries
read_constraints
read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Nets whose trees are built here, as global placement found them
set property [odb::dbStringProperty_find $block flow_tree_nets]
if {$property eq "NULL"} {
  stop_flow "the global placement left no list of tree nets"
}
set tree_nets {}
foreach name [split [$property getValue] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop_flow "tree net $name is missing"
  }
  lappend tree_nets $net
}
set enable_net [lindex $tree_nets 0]

# Legal sites, around the spare cells that stand fixed
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters $npc_notch_cells -left 1 -right 1
detailed_placement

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
puts "place: [expr {$count + 1}] buffers in [expr {$levels + 1}] levels on $scan_enable"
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
