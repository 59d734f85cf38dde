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

# Cells that break npc.2 beside a neighbour
# The tie cell breaks it on both sides, and2_0 where buf_1, o21ai_0, decap_12 and ten other
# cells abut its own left edge, which a mirrored and2_0 turns to the right. Both keep a free
# site on each side, which only fill_1 takes. No other pair of the cells in use breaks it, in
# either orientation.
set npc_notch_cells sky130_fd_sc_hd__and2_0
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
# Stretches of an edge, as fractions of the core width from the west, for groups whose units
# would otherwise follow wherever the pin placer puts them
set pin_spans {
  {apb_* irq}  {0.05 0.30}
  {clk rst_n}  {0.40 0.60}
}
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Routing
set signal_layers met1-met4
set clock_layers met3-met4

# Wire estimates before routing, as resistance in kohm/um and capacitance in pF/um
# The open flow's values are raised by half in capacitance: on this die the global routes load
# the wires about 1.5 times as heavily as the placement estimates did.
set signal_wire_rc {8.929e-04 2.59e-04}
set clock_wire_rc {1.567e-04 3.22e-04}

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
set test_mode test_mode

# Buffer trees of the scan enable and the large reset nets
set tree_min_loads 200
set tree_leaf_buffer sky130_fd_sc_hd__buf_6
set tree_leaf_fanout 16
set tree_trunk_buffer sky130_fd_sc_hd__buf_16
set tree_trunk_fanout 4
set tree_trunk_reach 400.0

# Placement
set placement_density 0.62
set placement_seed 1
set setup_margin 0.1
set route_setup_margin 0.1
set sizing_path_count 60
set sizing_rounds 4
set tie_separation 2.0

# Spare cells for later metal-only changes (flow/README.rst, "Spare cells")
# A cluster holds what a typical change in this design takes: reset scan flops for a new
# control or status bit, inverters and buffers, two-input gates, a multiplexer, an XOR and a
# compound gate of each kind, with a tie cell whose low output holds every input. Clusters
# stand on a grid of columns by rows over the core; a point within the snap distance of free
# rows moves onto them, and a point farther inside a macro gets no cluster. Every register
# must have a cluster within the reach.
set spare_prefix spare
set spare_cluster {
  sky130_fd_sc_hd__sdfrtp_2 2
  sky130_fd_sc_hd__inv_2 2
  sky130_fd_sc_hd__buf_2 2
  sky130_fd_sc_hd__nand2_2 2
  sky130_fd_sc_hd__nor2_2 2
  sky130_fd_sc_hd__and2_2 1
  sky130_fd_sc_hd__or2_2 1
  sky130_fd_sc_hd__mux2_2 1
  sky130_fd_sc_hd__xor2_1 1
  sky130_fd_sc_hd__a21oi_1 1
  sky130_fd_sc_hd__o21ai_1 1
}
set spare_grid {12 8}
set spare_snap 80.0
set spare_reach 250.0

# Read the kit, the SRAM views and the approved-cell restriction
proc read_libraries {} {
  global tech_lef cell_lef slow_lib sram_libs sram_lefs dont_use build
  read_lef $tech_lef

  # Read the cells with diode_2 as a diode alone
  # The kit's LEF also gives the diode's pin a gate area, so repair and check would count each
  # diode as extra gate on the net. The antenna check of the finished layout reads it without.
  set source [open $cell_lef]
  set text [read $source]
  close $source
  if {![regsub {(MACRO sky130_fd_sc_hd__diode_2\n(?:(?!END sky130_fd_sc_hd__diode_2).*\n)*?)\s*ANTENNAGATEAREA [0-9.]+ ;\n} $text {\1} text]} {
    stop_flow "no gate area found on diode_2 in $cell_lef"
  }
  set copy [open $build/sky130_fd_sc_hd.lef w]
  puts -nonewline $copy $text
  close $copy
  read_lef -library $build/sky130_fd_sc_hd.lef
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

# Run a script with the mode straps of the constraints lifted
# The timer gives nets under case analysis no wires, so their slews read as met, while sign-off
# times them in full. Limit repair and slew reports run without the straps for that reason.
proc without_straps {script} {
  global sdc_file
  set source [open $sdc_file]
  set straps [regexp -all -inline -line {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]} [read $source]]
  close $source
  foreach {line value port} $straps {
    unset_case_analysis [get_ports $port]
  }
  uplevel 1 $script
  foreach {line value port} $straps {
    set_case_analysis $value [get_ports $port]
  }
}

# Count the pins over their slew limit at any corner, and name the worst
proc report_slew {stage} {
  global reports
  with_output_to_variable text {report_check_types -max_slew -violators -digits 3}
  set report [open $reports/${stage}_slew.rpt w]
  puts $report $text
  close $report
  set worst ""
  set over [dict create]
  foreach {line pin slew} [regexp -all -inline -line {^(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)} $text] {
    if {![dict exists $over $pin]} {
      dict set over $pin $slew
      if {$worst eq ""} {
        set worst " (worst $pin, $slew ns)"
      }
    }
  }
  puts "$stage: [dict size $over] pins over the slew limit$worst"
  return [dict size $over]
}

# Worst slack of one side at one corner
proc worst_slack {side corner} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only -digits 4}
  set worst 1e30
  foreach {all group slack} [regexp -all -inline -line {^(\S.*?)\s+(-?[\d.]+)\s*$} $text] {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# Total negative setup slack
proc total_slack {} {
  with_output_to_variable text {report_tns -digits 4}
  if {![regexp {tns max (-?[\d.]+)} $text -> tns]} {
    error "cannot read report_tns: $text"
  }
  return $tns
}

# Next larger approved size of a cell, or nothing
proc larger_size {master} {
  global dont_use
  if {![regexp {^(.+)_(\d+)$} $master -> base drive]} {
    return ""
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $cell]
    if {[regexp {_(\d+)$} $name -> size] && $name eq "${base}_$size" && $size > $drive && $name ni $dont_use} {
      lappend sizes $size
    }
  }
  if {![llength $sizes]} {
    return ""
  }
  return ${base}_[lindex [lsort -integer $sizes] 0]
}

# Data-path cells of the worst setup paths at the slow corner, slowest stage first
proc late_stages {path_count} {
  with_output_to_variable text {report_checks -path_delay max -scenes slow -group_path_count $path_count -endpoint_path_count 1 -digits 4}
  set stages [dict create]
  foreach path [split [string map {"data arrival time" \x01} $text] \x01] {
    set data 0
    foreach line [split $path \n] {
      if {[regexp {/G?CLK \(} $line]} {
        set data 1
      } elseif {$data && [regexp {^\s+(-?[\d.]+)\s+-?[\d.]+\s+[\^v]\s+(\S+)/\S+\s+\(\S+\)} $line -> delay inst]} {
        if {![dict exists $stages $inst] || [dict get $stages $inst] < $delay} {
          dict set stages $inst $delay
        }
      }
    }
  }
  lmap {inst delay} [lsort -stride 2 -index 1 -real -decreasing $stages] {set inst}
}

# Upsize cells along the worst paths one at a time, keeping a change only where the worst and the
# total setup slack both gain
# The repair's own sizing weighs area against period and stops short of the last misses, so these
# are mended cell by cell.
proc size_worst_paths {target path_count rounds} {
  set kept 0
  for {set round 1} {$round <= $rounds && [worst_slack max slow] < $target} {incr round} {
    set gained 0
    set tried 0
    foreach inst [late_stages $path_count] {
      set cell [get_cells $inst]
      set master [get_name [get_lib_cells -of_objects $cell]]
      set larger [larger_size $master]
      if {[regexp {clk|dly|diode|conb|sram} $master] || $larger eq ""} continue
      set worst [worst_slack max slow]
      set total [total_slack]
      if {[catch {replace_cell $cell [lindex [get_lib_cells */$larger] 0]}]} continue
      incr tried
      if {[worst_slack max slow] >= $worst && [total_slack] > $total} {
        incr gained
      } else {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
    }
    incr kept $gained
    puts "sizing: round $round, $gained of $tried cells upsized, setup [worst_slack max slow] ns"
    if {!$gained} {
      break
    }
  }
  return $kept
}

# Upsize the drivers of the nets over their slew limit, a step a round
# Buffers from slew repair on a critical net cost more time than a stronger driver, so the
# repairs after timing closure size drivers alone.
proc size_slew_drivers {rounds} {
  set sized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    with_output_to_variable text {report_check_types -max_slew -violators -digits 3}
    set drivers [dict create]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $text] {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
      if {$pin eq ""} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set count 0
    foreach inst [dict keys $drivers] {
      set cell [get_cells $inst]
      set master [get_name [get_lib_cells -of_objects $cell]]
      set larger [larger_size $master]
      if {$larger eq "" || [regexp {clk|dly|conb|sram} $master]} continue
      if {![catch {replace_cell $cell [lindex [get_lib_cells */$larger] 0]}]} {
        incr count
      }
    }
    incr sized $count
    if {!$count} {
      break
    }
  }
  return $sized
}

# Manhattan distance from a point to the middle of a group of loads
proc group_distance {group x y} {
  set gxs [lmap load $group {lindex $load 2}]
  set gys [lmap load $group {lindex $load 3}]
  expr {abs([tcl::mathop::+ {*}$gxs] / double([llength $gxs]) - $x) + abs([tcl::mathop::+ {*}$gys] / double([llength $gys]) - $y)}
}

# Split each signal net that stays over the slew limit after its driver has reached full size
# The router detours some nets in the crowded branch-metric rows several times over their span,
# and no driver meets the limit through such a wire. Where the loads lie in two groups more
# than 50 um apart, as when a scan input lies across the rows from the rest, buffers towards
# the farther group take it alone. Otherwise buffers towards the loads take them all. A net
# gets one buffer for each 700 um of its routed wire beyond the first, up to four, since the
# router can detour a split net again.
proc split_slow_nets {buffer} {
  with_output_to_variable text {report_check_types -max_slew -violators -digits 3}
  set nets [dict create]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict set nets [get_full_name $net] $net
  }
  set block [ord::get_db_block]
  set split 0
  dict for {name net} $nets {
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
    set driver {}
    set loads {}
    foreach iterm [$db_net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend loads [list [$iterm getInst] [$iterm getMTerm] $x $y]
      }
    }
    lassign $driver driver_x driver_y

    # A port alone on the net gets a buffer halfway to its pin
    if {$driver ne "" && ![llength $loads] && [llength [$db_net getBTerms]]} {
      set box [[lindex [$db_net getBTerms] 0] getBBox]
      set x [expr {($driver_x + ([$box xMin] + [$box xMax]) / 2.0) / 2.0 / 1000.0}]
      set y [expr {($driver_y + ([$box yMin] + [$box yMax]) / 2.0) / 2.0 / 1000.0}]
      if {[catch {insert_buffer -buffer_cell $buffer -net $net -location [list $x $y] -buffer_name split_buffer -net_name split_net}]} {
        puts "split: $name not split"
      } else {
        incr split
      }
      continue
    }
    if {$driver eq "" || ![llength $loads]} continue

    # Loads in two groups across the widest gap along the net's longer side
    set xs [lmap load $loads {lindex $load 2}]
    set ys [lmap load $loads {lindex $load 3}]
    set spread_x [expr {max($driver_x, [tcl::mathfunc::max {*}$xs]) - min($driver_x, [tcl::mathfunc::min {*}$xs])}]
    set spread_y [expr {max($driver_y, [tcl::mathfunc::max {*}$ys]) - min($driver_y, [tcl::mathfunc::min {*}$ys])}]
    set axis [expr {$spread_x >= $spread_y ? 2 : 3}]
    set sorted [lsort -integer -index $axis $loads]
    set gap 0
    set cut 0
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set width [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$width > $gap} {
        set gap $width
        set cut $i
      }
    }

    # Far group alone from halfway to it, or all loads from halfway to them
    set group $loads
    if {$gap > 50000} {
      set first [lrange $sorted 0 [expr {$cut - 1}]]
      set second [lrange $sorted $cut end]
      set group [expr {[group_distance $first $driver_x $driver_y] > [group_distance $second $driver_x $driver_y] ? $first : $second}]
    }
    # One buffer for each 700 um of routed wire, spread evenly towards the group
    set gxs [lmap load $group {lindex $load 2}]
    set gys [lmap load $group {lindex $load 3}]
    set group_x [expr {[tcl::mathop::+ {*}$gxs] / double([llength $gxs])}]
    set group_y [expr {[tcl::mathop::+ {*}$gys] / double([llength $gys])}]
    set wire [$db_net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set count [expr {max(1, min(4, int(ceil($length / 700000.0)) - 1))}]
    set places {}
    for {set i 1} {$i <= $count} {incr i} {
      set fraction [expr {double($i) / ($count + 1)}]
      lappend places [list [expr {($driver_x + $fraction * ($group_x - $driver_x)) / 1000.0}] [expr {($driver_y + $fraction * ($group_y - $driver_y)) / 1000.0}]]
    }
    if {[llength $group] == [llength $loads]} {
      set failed [catch {insert_buffer -buffer_cell $buffer -net $net -location [lindex $places 0] -buffer_name split_buffer -net_name split_net} first]
    } else {
      set pins {}
      foreach load $group {
        lassign $load inst mterm
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
          if {[get_property $pin name] eq [$mterm getName]} {
            lappend pins $pin
          }
        }
      }
      set failed [catch {insert_buffer -buffer_cell $buffer -load_pins $pins -location [lindex $places 0] -buffer_name split_buffer -net_name split_net} first]
    }

    # Further buffers in a chain, each after the last
    foreach place [lrange $places 1 end] {
      if {$failed} break
      set last [$block findInst [get_full_name $first]]
      if {$last eq "NULL"} break
      set out [[$last findITerm X] getNet]
      set failed [catch {insert_buffer -buffer_cell $buffer -net [get_nets [$out getName]] -location $place -buffer_name split_buffer -net_name split_net} first]
    }
    if {$failed} {
      puts "split: $name not split"
    } else {
      incr split
    }
  }
  return $split
}

# Nets over a slew, capacitance or fanout limit, by name
proc limit_nets {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
  set nets [dict create]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  dict keys $nets
}

# Hold every signal net but the named ones from the repairs, and return those held
proc hold_nets_except {names} {
  set free [dict create]
  foreach name $names {
    dict set free $name 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [dict exists $free [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  return $held
}

proc release_nets {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Register and macro clock pins over a slew at the slow corner, as a dictionary of their nets
proc slow_clock_pins {limit} {
  set over [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $over
}

proc count_slow_clock_pins {limit} {
  set count 0
  dict for {net pins} [slow_clock_pins $limit] {
    incr count [llength $pins]
  }
  return $count
}

# Drive the clock pins over the limit from a new buffer among them
# Only the router's detours put a tree net over the limit, since the tree aims well below it.
proc split_slow_clock_nets {buffer limit} {
  set split 0
  dict for {name pins} [slow_clock_pins $limit] {
    set xs {}
    set ys {}
    foreach pin $pins {
      set inst [register_inst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL"} continue
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / 1000.0}]
    if {![catch {insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] -buffer_name split_clock_buffer -net_name split_clock_net}]} {
      incr split
    }
  }
  return $split
}

# Delay the clocks of the registers that end the setup paths under a target, where their own
# paths and hold leave room
# The tree brings some capture registers up to 0.5 ns before the registers that launch into
# them (run r08), which no sizing recovers. A clock buffer in front of their clock pins gives
# back its delay. Registers on one tree net share a buffer, sized by their count.
proc push_out_captures {target buffer} {
  set groups [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max $target] {
    set endpoint [get_property $path endpoint]
    set cell [get_cells -of_objects $endpoint]
    if {[regexp {sram} [get_name [get_lib_cells -of_objects $cell]]]} continue
    set clock_pin ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        set clock_pin $pin
      }
    }
    if {$clock_pin eq ""} continue

    # Room on the register's own paths and in its hold
    set need [expr {$target - [get_property $path slack]}]
    set onward 1e30
    foreach onward_path [find_timing_paths -path_delay max -scenes slow -from $cell -group_path_count 1] {
      set onward [expr {min($onward, [get_property $onward_path slack])}]
    }
    set hold 1e30
    foreach hold_path [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] {
      set hold [expr {min($hold, [get_property $hold_path slack])}]
    }
    if {$onward < $need + 0.2 || $hold < 0.5} continue
    dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
  }

  set block [ord::get_db_block]
  set pushed 0
  dict for {net pins} $groups {
    set xs {}
    set ys {}
    foreach pin [lsort -unique $pins] {
      set inst [register_inst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL"} continue
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / 1000.0}]
    set size [expr {[llength $xs] <= 6 ? 2 : ([llength $xs] <= 16 ? 4 : 8)}]
    if {![catch {insert_buffer -buffer_cell ${buffer}_$size -load_pins [lsort -unique $pins] -location [list $x $y] -buffer_name skew_buffer -net_name skew_net}]} {
      incr pushed [llength [lsort -unique $pins]]
    }
  }
  return $pushed
}

# Put a buffer back at each port that the timing repair left meeting logic directly
# Setup repair removes buffers on critical paths, port buffers among them (s_axis_tvalid in
# run r10), and sign-off wants a buffer at every port that switches. Buffers, inverters and
# the delay cells of hold repair count as buffers. Clock ports keep their trees.
proc buffer_bare_ports {buffer} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_name $source]
    }
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $sources} continue
    set bare 0
    set clocked 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
      set buffered [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [$master getName]]
      if {[$bterm getIoType] eq "INPUT" && ![$iterm isOutputSignal] && !$buffered} {
        set bare 1
      }
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && !$buffered} {
        set bare 1
      }
    }
    if {!$bare || $clocked} continue
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
    set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
    if {$sta_net eq ""} {
      set sta_net [get_nets -quiet [$net getName]]
    }
    if {[catch {insert_buffer -net $sta_net -buffer_cell $buffer -location [list $x $y] -buffer_name port_buffer -net_name port_net} message]} {
      puts "ports: [$bterm getName] not buffered: $message"
    } else {
      incr count
    }
  }
  return $count
}

# Register of the design by the name that the timing reports give
proc register_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Hang the clock pin of a register that launches late onto the net one buffer up its tree, where
# the paths it starts miss setup and its clock comes later than that of their ends
# The tree is balanced on estimates. On the routes some registers behind a deep chain of
# balancing buffers come 0.8 ns later than the gated branches they feed, and a few of these
# start most of the worst paths. A change stays only where the worst and the total setup slack gain.
proc pull_in_launches {target path_count rounds parasitics} {
  set pulled 0
  for {set round 1} {$round <= $rounds && [worst_slack max slow] < $target} {incr round} {
    with_output_to_variable text {report_checks -path_delay max -scenes slow -group_path_count $path_count -endpoint_path_count 1 -digits 4}
    set starts [dict create]
    foreach path [lrange [split [string map {"Startpoint: " \x01} $text] \x01] 1 end] {
      set latencies [regexp -all -inline {(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $path]
      if {[llength $latencies] != 4 || ![regexp {(-?[\d.]+)\s+slack} $path -> slack] || $slack >= $target} continue
      if {[lindex $latencies 1] > [lindex $latencies 3]} {
        dict set starts [lindex [split $path] 0] 1
      }
    }
    set gained 0
    foreach name [dict keys $starts] {
      set inst [register_inst $name]
      if {$inst eq "NULL" || [set clock [$inst findITerm CLK]] eq "NULL"} continue
      set leaf [$clock getNet]
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL" || ![string match *__clkbuf_* [[[$driver getInst] getMaster] getName]]} continue
      set upper [[[$driver getInst] findITerm A] getNet]
      if {$upper eq "NULL"} continue
      set worst [worst_slack max slow]
      set total [total_slack]
      $clock disconnect
      $clock connect $upper
      estimate_parasitics $parasitics
      if {[worst_slack max slow] > $worst && [total_slack] >= $total} {
        incr gained
      } else {
        $clock disconnect
        $clock connect $leaf
        estimate_parasitics $parasitics
      }
    }
    incr pulled $gained
    puts "skew: round $round, $gained of [dict size $starts] launching registers pulled in, setup [worst_slack max slow] ns"
    if {!$gained} {
      break
    }
  }
  return $pulled
}

# Centre of an instance in microns
proc centre {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]
}

# Net on a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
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

# Layer values of the open flow, and the wire estimates before routing
proc read_wire_rc {} {
  global signal_wire_rc clock_wire_rc
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
  set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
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
