# Spare cells for later metal-only changes, inserted after global placement
# Each cluster stands locked on two rows at a point of a regular grid over the core, with its
# inputs tied low by its own tie cell and its outputs open. The placement stage legalizes the
# logic around the clusters, and no later stage moves them.

source flow/settings.tcl
source flow/measure.tcl

read_db $build/4_1_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cells of one cluster, the tie cell in the middle of the first row with a free site on each side
# The tie cell breaks npc.2 beside some cells (flow/settings.tcl), so it gets the same free
# sites that the placement padding gives it elsewhere.
set cells {}
foreach {master count} $spare_cluster {
  if {[$db findMaster $master] eq "NULL"} {
    stop_flow "spare master $master is not in the kit"
  }
  if {$master in $dont_use} {
    stop_flow "spare master $master is not on the approved list"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $master [regsub {^sky130_fd_sc_hd__} $master {}]_$index 0]
  }
}
set total 0
foreach cell $cells {
  incr total [[$db findMaster [lindex $cell 0]] getWidth]
}
set first {}
set second {}
set width 0
foreach cell $cells {
  if {$width < $total / 2} {
    lappend first $cell
  } else {
    lappend second $cell
  }
  incr width [[$db findMaster [lindex $cell 0]] getWidth]
}
set middle [expr {[llength $first] / 2}]
set first [linsert $first $middle [list $tie_cell tie 1]]
set cluster_rows [list $first $second]
set cluster_area 0.0
foreach row $cluster_rows {
  foreach cell $row {
    set cluster_area [expr {$cluster_area + [dbu_area [$db findMaster [lindex $cell 0]]]}]
  }
}

# Boxes that no cluster may touch: the macros with their halos
# The channels among the macros hold logic and its registers too, so clusters may stand there.
set keepouts {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Rows by height, and the fixed instances (taps) in each row, as site intervals
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Whether a box touches a keep-out
proc in_keepout {x0 y0 x1 y1} {
  global keepouts
  foreach keepout $keepouts {
    lassign $keepout a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Positions for the cells of one cluster row from x onward, or nothing where the row can't hold them
# Each cell skips the taps; the tie cell keeps one free site on each side.
proc fit_row {y x cells} {
  global rows taken db site_width
  if {![dict exists $rows $y]} {
    return {}
  }
  set used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set placed {}
  foreach cell $cells {
    lassign $cell master name pad
    set width [[$db findMaster $master] getWidth]
    set margin [expr {$pad * $site_width}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach interval $used {
        lassign $interval a b
        if {$x - $margin < $b && $a < $x + $width + $margin} {
          set x [expr {$b + $margin}]
          set moved 1
        }
      }
    }
    set inside 0
    foreach piece [dict get $rows $y] {
      lassign $piece a b orient
      if {$x >= $a && $x + $width <= $b} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return {}
    }
    lappend placed [list $master $name $x $y $orient]
    lappend used [list [expr {$x - $margin}] [expr {$x + $width + $margin}]]
    set x [expr {$x + $width + $margin}]
  }
  return $placed
}

# Place a cluster at the nearest origin to a point, as site positions for each cell, or nothing
# where no rows lie within the snap distance, as inside a macro
proc fit_cluster {point_x point_y} {
  global rows cluster_rows row_height site_width core spare_snap dbu
  set span 0
  foreach row $cluster_rows {
    set width 0
    foreach cell $row {
      incr width [[$::db findMaster [lindex $cell 0]] getWidth]
    }
    set span [expr {max($span, $width)}]
  }
  # Origins on the sites of every row, nearest to the point first
  set candidates {}
  foreach y [dict keys $rows] {
    foreach piece [dict get $rows $y] {
      lassign $piece a b
      set x [expr {min(max($point_x - $span / 2, $a), $b - $span)}]
      set x [expr {$a + (($x - $a) / $site_width) * $site_width}]
      if {$x < $a} continue
      set distance [expr {abs($x + $span / 2 - $point_x) + abs($y + $row_height - $point_y)}]
      lappend candidates [list $distance $x $y]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y
    if {$distance > $spare_snap * $dbu} break
    set placed {}
    foreach row $cluster_rows offset {0 1} {
      set fitted [fit_row [expr {$y + $offset * $row_height}] $x $row]
      if {![llength $fitted]} {
        set placed {}
        break
      }
      lappend placed {*}$fitted
    }
    if {![llength $placed]} continue
    set x0 [tcl::mathfunc::min {*}[lmap cell $placed {lindex $cell 2}]]
    set x1 [tcl::mathfunc::max {*}[lmap cell $placed {expr {[lindex $cell 2] + [[$::db findMaster [lindex $cell 0]] getWidth]}}]]
    if {[in_keepout $x0 $y $x1 [expr {$y + 2 * $row_height}]]} continue
    return $placed
  }
  return {}
}

# Clusters at the grid points, named by column and row from the south-west
lassign $spare_grid columns grid_rows
set report [open $reports/spare_plan.rpt w]
puts $report "# Spare-cell plan written by flow/spares.tcl: instance, master, x and y of the lower-left corner in um, cluster, grid point"
set clusters {}
set count 0
set dropped 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set point_x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / double($columns))}]
    set point_y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / double($grid_rows))}]
    set cluster ${spare_prefix}_c${column}_r${row}
    set placed [fit_cluster $point_x $point_y]
    if {![llength $placed]} {
      incr dropped
      continue
    }

    # Cells, fixed where they stand, then the tie net to every signal input
    set net [odb::dbNet_create $block ${cluster}_tie_lo]
    set xs {}
    set ys {}
    foreach cell $placed {
      lassign $cell master name x y orient
      set inst [odb::dbInst_create $block [$db findMaster $master] ${cluster}_$name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      dict lappend taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK RESET}} continue
        if {$master eq $tie_cell} {
          if {[$mterm getName] eq "LO"} {
            $iterm connect $net
          }
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $net
        }
      }
      # Keep the gates and the tie cell from the repairs; the tree builder stops on a flop so held
      if {![string match *df* $master]} {
        $inst setDoNotTouch 1
      }
      lappend xs [expr {$x + [[$inst getMaster] getWidth] / 2}]
      lappend ys [expr {$y + $row_height / 2}]
      puts $report [format "%s %s %.3f %.3f %s %.3f %.3f" [$inst getName] $master [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] $cluster [expr {double($point_x) / $dbu}] [expr {double($point_y) / $dbu}]]
      incr count
    }
    $net setDoNotTouch 1
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
    lappend clusters [list $cluster $centre_x $centre_y]
  }
}
close $report
global_connect

# Largest distance from a register to its nearest cluster, on the global placement
set worst 0.0
set worst_name ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__s?e?df} $master] || [string match ${spare_prefix}_* [$inst getName]]} continue
  lassign [centre $inst] x y
  set nearest 1e30
  foreach cluster $clusters {
    set nearest [expr {min($nearest, abs($x - [lindex $cluster 1]) + abs($y - [lindex $cluster 2]))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}

# Count by cell, area, and the utilization entering placement with the spares added
set source [open $reports/utilization.rpt]
set entering [dict create {*}[read $source]]
close $source
set spare_area [expr {[llength $clusters] * $cluster_area}]
set entering_area [expr {[dict get $entering cells_um2] + [dict get $entering taps_um2]}]
set free [dict get $entering free_core_um2]
set areas [cell_areas]
set report [open $reports/spares.rpt w]
puts $report "grid_points [expr {$columns * $grid_rows}]"
puts $report "clusters [llength $clusters]"
puts $report "dropped_in_macros $dropped"
puts $report "cells $count"
foreach {master number} [concat $spare_cluster [list $tie_cell 1]] {
  puts $report "cell $master [expr {$number * [llength $clusters]}]"
}
puts $report [format "spare_um2 %.1f" $spare_area]
puts $report [format "spare_share_placed %.4f" [expr {$spare_area / ([dict get $areas cells] - $spare_area)}]]
puts $report [format "utilization_entering %.4f" [expr {$entering_area / $free}]]
puts $report [format "utilization_entering_with_spares %.4f" [expr {($entering_area + $spare_area) / $free}]]
puts $report [format "largest_register_distance_um %.1f %s" $worst $worst_name]
close $report
puts [format "spares: %d cells in %d clusters (%d grid points inside macros), %.0f um2, %.2f%% of the globally placed cells" \
  $count [llength $clusters] $dropped $spare_area [expr {100 * $spare_area / ([dict get $areas cells] - $spare_area)}]]
puts [format "spares: utilization entering placement %.2f%%, with the spares %.2f%%" \
  [expr {100 * $entering_area / $free}] [expr {100 * ($entering_area + $spare_area) / $free}]]
puts [format "spares: largest distance from a register to a cluster %.1f um (%s), reach %.0f um" $worst $worst_name $spare_reach]
if {$worst > $spare_reach} {
  stop_flow [format "register %s lies %.1f um from the nearest spare cluster, over the reach of %.0f um" $worst_name $worst $spare_reach]
}

write_db $build/4_2_spares.odb
