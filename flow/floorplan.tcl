# Floorplan

source flow/settings.tcl
source flow/measure.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_object [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]

# Find the macros by column
set columns {}
foreach column $macro_columns {
  lassign $column name instances orientation
  set found {}
  foreach instance $instances {
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      stop_flow "macro $instance of column $name is missing"
    }
    lappend found $inst
  }
  set master [[lindex $found 0] getMaster]
  lappend columns [dict create name $name insts $found orientation $orientation \
    width [expr {double([$master getWidth]) / $dbu}] height [expr {double([$master getHeight]) / $dbu}]]
}

# Width that the macro arrangement needs
set macro_width [expr {2 * $edge_strip + ([llength $columns] - 1) * $macro_channel}]
set keepout_area 0.0
set column_heights {}
foreach column $columns {
  set macro_width [expr {$macro_width + [dict get $column width]}]
  set height [expr {2 * [dict get $column height] + $macro_channel + $edge_strip}]
  lappend column_heights $height
  set keepout_area [expr {$keepout_area + 2 * ([dict get $column width] + 2 * $macro_halo) * ([dict get $column height] + 2 * $macro_halo)}]
}

# Cell area entering placement: the netlist, the scan swap and the taps
set areas [cell_areas]
set logic_area [expr {[dict get $areas cells] + [dict get $areas scan_increase]}]

# Taps stand every other tap distance in each row, staggered, so they take a fixed share of the row area
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_share [expr {[dbu_area $tap_master] / ($row_height * 2 * $tap_distance)}]

# Solve for the core: logic + taps = target x (core - macro keep-outs), with taps only outside the strips
set core_height 1000.0
for {set step 0} {$step < 20} {incr step} {
  set core_width [expr {$aspect_ratio * $core_height}]
  set strip_area [expr {$edge_strip * ($core_width + [lindex $column_heights 0] + [lindex $column_heights end])}]
  set free_area [expr {($logic_area - $tap_share * $strip_area) / ($target_utilization - $tap_share)}]
  set core_height [expr {sqrt(($free_area + $keepout_area) / $aspect_ratio)}]
}
set core_width [expr {$aspect_ratio * $core_height}]
if {$core_width < $macro_width} {
  puts "floorplan: the cells need a core [format %.1f $core_width] um wide, the macros $macro_width um; the macros set the outline"
  set core_width $macro_width
  set core_height [expr {$core_width / $aspect_ratio}]
}

# Snap the core to whole sites and rows
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

# Hold the outline frozen with the RTL, and say how far the netlist's own figure lies from it
set frozen_core {1973.86 1517.76}
puts [format "floorplan: the netlist asks for %.2f x %.2f um, the frozen outline is %.2f x %.2f um" \
  $core_width $core_height {*}$frozen_core]
lassign $frozen_core core_width core_height
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
set die_right [expr {$core_right + $core_x}]
set die_top [expr {$core_top + $core_y}]

puts [format "floorplan: netlist cells %.0f um2, scan increase %.0f um2 over %d flops, tap share %.4f" \
  [dict get $areas cells] [dict get $areas scan_increase] [dict get $areas flops] $tap_share]
puts [format "floorplan: core %.2f x %.2f um (%.4f), die %.2f x %.2f um" $core_width $core_height \
  [expr {$core_width / $core_height}] $die_right $die_top]

initialize_floorplan -site $site -die_area [list 0 0 $die_right $die_top] -core_area [list $core_x $core_y $core_right $core_top]

# Tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Column positions: A against the west strip, C against the east strip, B centred between them
set first [lindex $columns 0]
set last [lindex $columns end]
set west [expr {$core_x + $edge_strip}]
set east [expr {$core_right - $edge_strip - [dict get $last width]}]
set lefts [list $west]
set inner_width 0.0
foreach column [lrange $columns 1 end-1] {
  set inner_width [expr {$inner_width + [dict get $column width]}]
}
set spare [expr {$east - $west - [dict get $first width] - $inner_width}]
set gap [expr {$spare / ([llength $columns] - 1)}]
set x [expr {$west + [dict get $first width] + $gap}]
foreach column [lrange $columns 1 end-1] {
  lappend lefts $x
  set x [expr {$x + [dict get $column width] + $gap}]
}
lappend lefts $east

# Snap the columns onto the site grid of the core, keeping the strips at least their width
set snapped {}
foreach left $lefts {
  set sites [expr {($left - $core_x) / $site_width}]
  set sites [expr {[llength $snapped] == 0 ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  lappend snapped [expr {$core_x + $sites * $site_width}]
}
set lefts $snapped

# Highest SRAM top edge on the routing grid at or below a limit
proc sram_top_below {limit} {
  global sram_top_pitch sram_top_offset
  expr {floor(($limit - $sram_top_offset) / $sram_top_pitch + 1e-9) * $sram_top_pitch + $sram_top_offset}
}

# Place the macros: upper row below the north strip, lower row one channel under it
set macro_boxes {}
foreach column $columns left $lefts {
  set width [dict get $column width]
  set height [dict get $column height]
  set top [sram_top_below [expr {$core_top - $edge_strip}]]
  foreach inst [dict get $column insts] {
    set bottom [expr {$top - $height}]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation [dict get $column orientation] -exact
    $inst setPlacementStatus FIRM
    lappend macro_boxes [list [$inst getName] $left $bottom [expr {$left + $width}] $top]
    set top [sram_top_below [expr {$bottom - $macro_channel}]]
  }
}

# Check the macro placement
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach box $macro_boxes {
  lassign $box name left bottom right top
  set inst [$block findInst $name]
  set placed [$inst getBBox]
  if {[$placed xMin] != round($left * $dbu) || [$placed yMin] != round($bottom * $dbu)} {
    stop_flow "$name landed at [$placed xMin] [$placed yMin], not at $left $bottom"
  }
  if {[$placed xMin] % $grid || [$placed yMin] % $grid} {
    stop_flow "$name is off the manufacturing grid"
  }
  if {$left < $core_x || $right > $core_right || $bottom < $core_y || $top > $core_top} {
    stop_flow "$name lies outside the core"
  }
  foreach other $macro_boxes {
    lassign $other other_name other_left other_bottom other_right other_top
    if {$other_name eq $name} continue
    if {$left < $other_right + 2 * $macro_halo && $other_left < $right + 2 * $macro_halo
        && $bottom < $other_top + 2 * $macro_halo && $other_bottom < $top + 2 * $macro_halo} {
      stop_flow "$name and $other_name overlap with their halos"
    }
  }
  puts [format "floorplan: %-26s %-3s at %9.3f %9.3f" $name [$inst getOrient] $left $bottom]
}

# Keep-out strips between the macros and the core edge
set upper_top [sram_top_below [expr {$core_top - $edge_strip}]]
set column_bottoms {}
foreach column $columns left $lefts {
  set lowest $upper_top
  foreach box $macro_boxes {
    if {[lindex $box 1] == $left} {
      set lowest [expr {min($lowest, [lindex $box 2])}]
    }
  }
  lappend column_bottoms $lowest
}
set first_left [lindex $lefts 0]
set last_right [expr {[lindex $lefts end] + [dict get $last width]}]
set strips [list \
  [list $core_x $upper_top $core_right $core_top] \
  [list $core_x [lindex $column_bottoms 0] $first_left $core_top] \
  [list $last_right [lindex $column_bottoms end] $core_right $core_top]]

# Cut the rows out of the strips, dropping pieces too short to take a tap
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [expr {double([$box xMin]) / $dbu}]
  set row_x1 [expr {double([$box xMax]) / $dbu}]
  set row_y0 [expr {double([$box yMin]) / $dbu}]
  set row_y1 [expr {double([$box yMax]) / $dbu}]
  set pieces [list [list $row_x0 $row_x1]]
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$row_y1 <= $y0 || $row_y0 >= $y1} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece a b
      if {$x0 > $a} {
        lappend kept [list $a [expr {min($b, $x0)}]]
      }
      if {$x1 < $b} {
        lappend kept [list [expr {max($a, $x1)}] $b]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list $row_x0 $row_x1]} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set origin_y [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece a b
    set sites [expr {int(floor(($b - $a) / $site_width + 1e-6))}]
    if {$sites * $site_width < $min_row_piece} continue
    odb::dbRow_create $block ${name}_$index $row_site [expr {round($a * $dbu)}] $origin_y $orient HORIZONTAL $sites [$row_site getWidth]
    incr index
  }
}

# Soft blockages over every channel among the macros. Global placement otherwise fills
# the channels with logic, whose wires then crowd the channel mouths; the interface
# registers still move there in legalization and repair.
foreach left_column [lrange $columns 0 end-1] left [lrange $lefts 0 end-1] right [lrange $lefts 1 end] \
        left_bottom [lrange $column_bottoms 0 end-1] right_bottom [lrange $column_bottoms 1 end] {
  set channel_x0 [expr {$left + [dict get $left_column width]}]
  set channel_y0 [expr {min($left_bottom, $right_bottom)}]
  set blockage [odb::dbBlockage_create $block [expr {round($channel_x0 * $dbu)}] [expr {round($channel_y0 * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($upper_top * $dbu)}]]
  $blockage setSoft
}
foreach lower $macro_boxes {
  lassign $lower lower_name lower_x0 lower_y0 lower_x1 lower_y1
  foreach upper $macro_boxes {
    lassign $upper upper_name upper_x0 upper_y0 upper_x1 upper_y1
    if {$upper_x0 != $lower_x0 || $upper_y0 <= $lower_y1} continue
    set blockage [odb::dbBlockage_create $block [expr {round($lower_x0 * $dbu)}] [expr {round($lower_y1 * $dbu)}] \
      [expr {round($lower_x1 * $dbu)}] [expr {round($upper_y0 * $dbu)}]]
    $blockage setSoft
  }
}

# Pins, each group in the logic band of its edge
set spanned {}
foreach {patterns span} $pin_spans {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  lassign $span from to
  set region [format "bottom:%.2f-%.2f" [expr {$core_x + $from * $core_width}] [expr {$core_x + $to * $core_width}]]
  set_io_pin_constraint -pin_names $names -region $region
  puts "floorplan: [llength $names] pins on $region"
  lappend spanned {*}$names
}
foreach {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      if {[get_name $port] ni $spanned} {
        lappend names [get_name $port]
      }
    }
  }
  switch $side {
    left {set region "left:[expr {$core_y}]-[expr {[lindex $column_bottoms 0] - $macro_halo}]"}
    right {set region "right:[expr {$core_y}]-[expr {[lindex $column_bottoms end] - $macro_halo}]"}
    default {set region "$side:*"}
  }
  set_io_pin_constraint -pin_names $names -region $region
  puts "floorplan: [llength $names] pins on $region"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20 -min_distance 2

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Taps, with the rows cut around the macro halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $min_row_piece

# Supply connections
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

# Utilization as floorplanned
set areas [cell_areas]
set entering [expr {[dict get $areas cells] + [dict get $areas scan_increase] + [dict get $areas taps]}]
set free [free_core_area $macro_halo]
set utilization [expr {$entering / $free}]
set report [open $reports/floorplan.rpt w]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "die_um %.2f %.2f" $die_right $die_top]
puts $report [format "aspect %.4f" [expr {$core_width / $core_height}]]
puts $report [format "netlist_cells_um2 %.1f" [dict get $areas cells]]
puts $report [format "scan_increase_um2 %.1f" [dict get $areas scan_increase]]
puts $report [format "taps_um2 %.1f" [dict get $areas taps]]
puts $report [format "free_core_um2 %.1f" $free]
puts $report [format "utilization %.4f" $utilization]
foreach box $macro_boxes {
  puts $report "macro [join $box { }] [[$block findInst [lindex $box 0]] getOrient]"
}
close $report
puts [format "floorplan: utilization %.2f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
