# Area measures

proc dbu_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Scan twin of a flop: the same function with scan, drive 2 or more
proc scan_master {name} {
  if {![regexp {^sky130_fd_sc_hd__(e?)df(\w+)_(\d+)$} $name -> enable kind drive]} {
    return ""
  }
  set prefix [expr {$enable eq "e" ? "se" : "s"}]
  foreach size [lsort -integer [list [expr {max($drive, 2)}] 2 4]] {
    if {$size < $drive} continue
    set twin sky130_fd_sc_hd__${prefix}df${kind}_$size
    if {[[ord::get_db] findMaster $twin] ne "NULL" && $twin ni $::dont_use} {
      return $twin
    }
  }
  return ""
}

# Standard-cell area by kind: logic, flops' scan increase, taps, and the buffers named in skip
proc cell_areas {{skip_patterns {}}} {
  set areas [dict create cells 0.0 scan_increase 0.0 taps 0.0 flops 0 skipped 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [dbu_area $master]
    set skipped 0
    foreach pattern $skip_patterns {
      if {[string match $pattern [$inst getName]]} {
        set skipped 1
      }
    }
    if {$skipped} {
      dict set areas skipped [expr {[dict get $areas skipped] + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict set areas taps [expr {[dict get $areas taps] + $area}]
    } else {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
      set twin [scan_master [$master getName]]
      if {$twin ne ""} {
        dict incr areas flops
        dict set areas scan_increase [expr {[dict get $areas scan_increase] + [dbu_area [[ord::get_db] findMaster $twin]] - $area}]
      }
    }
  }
  return $areas
}

# Core area less the macros and their halos
proc free_core_area {halo} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set width [expr {double([$box getDX]) / $dbu + 2 * $halo}]
      set height [expr {double([$box getDY]) / $dbu + 2 * $halo}]
      set free [expr {$free - $width * $height}]
    }
  }
  return $free
}
