# Power recovery after the clock tree
# The clock-tree stage sources this after its repairs, so the smaller cells are legalized with
# the rest and every net is routed once, with them. Sized on a routed design, 12,800 cells
# changed their pins, the incremental global route led their nets round the congestion and
# 352 pins ended over the slew limit (run r25). Timing and limits are judged on placement
# estimates, as the stage's own repairs are.

# Worst setup to keep: the stage's own margin, or the worst slack before the recovery if that
# is lower

# Slew limit under which the recovery keeps the cells it sizes, below the timing ECO's 0.68 ns
# for the detours of detailed routing. A pass is kept only if no pin is over the stage's own
# limit that was not before.
set recover_slew_limit 0.55

# Slack at a cell's output above which it takes one size smaller, pass by pass
set recover_thresholds {3.0 2.0 1.5 1.0 0.7}

# Next smaller approved size of a cell, or nothing
# and2_0 breaks npc.2 beside some neighbours, so the padded cells are never a target.
proc smaller_size {master} {
  global dont_use npc_notch_cells
  if {![regexp {^(.+)_(\d+)$} $master -> base drive]} {
    return ""
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $cell]
    if {[regexp {_(\d+)$} $name -> size] && $name eq "${base}_$size" && $size < $drive
        && $name ni $dont_use && $name ni $npc_notch_cells} {
      lappend sizes $size
    }
  }
  if {![llength $sizes]} {
    return ""
  }
  return ${base}_[lindex [lsort -integer $sizes] end]
}

# Logic cells that may be sized down: no flop, latch, clock gate, tie, diode or SRAM, nothing
# dont_touch, no spare, no cell on a clock net or on the trees of the scan enable and resets,
# and one output only
proc recover_candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[$inst isDoNotTouch] || [string match spare_* $name] || [string match scan_en_buf* $name]
        || [string first "\[" $name] >= 0
        || [string match reset*_buf* $name]} continue
    if {![string match sky130_fd_sc_hd__* $master]
        || [regexp {__(s?e?df|dl|sdl|conb|diode|fill|decap|tap|clkinv|clkdly|probe|ebuf|einv|lpflow)} $master]} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] != 1} continue
    set net [[lindex $outputs 0] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clknet* [$net getName]]} continue
    set smaller [smaller_size $master]
    if {$smaller ne ""} {
      lappend found [list $name [[[lindex $outputs 0] getMTerm] getName] $master $smaller]
    }
  }
  return $found
}

# Pins over a slew or capacitance limit at any corner
proc limit_violators {{limit ""}} {
  if {$limit ne ""} {
    set_max_transition $limit [current_design]
  }
  without_straps {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -digits 4}
  }
  set pins [dict create]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $text] {
    dict set pins $pin 1
  }
  return [dict keys $pins]
}

# Pins over a limit that were not before
proc new_violators {before {limit ""}} {
  set found {}
  foreach pin [limit_violators $limit] {
    if {$pin ni $before} {
      lappend found $pin
    }
  }
  return $found
}

# Drivers of the nets of some pins, and the drivers of their inputs, by instance name
# A smaller cell also slows the edges one stage further on, so both may be to blame.
proc pin_drivers {pins} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach pin $pins {
    set pin [string map {\\ {}} $pin]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach driver [net_drivers [$iterm getNet]] {
      dict set drivers [$driver getName] 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          foreach upstream [net_drivers [$input getNet]] {
            dict set drivers [$upstream getName] 1
          }
        }
      }
    }
  }
  return [dict keys $drivers]
}

proc net_drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# Cells on the setup paths that end under the floor at the slow corner
proc late_path_cells {floor} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $floor -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      dict set cells [get_full_name [get_cells -of_objects [get_property $point pin]]] 1
    }
  }
  return [dict keys $cells]
}

estimate_parasitics -placement
set recover_area [dict get [cell_areas] cells]
set source [open $sdc_file]
if {![regexp -line {^\s*set_max_transition\s+([\d.]+)\s+\[current_design\]} [read $source] -> slew_limit]} {
  stop_flow "no set_max_transition on the design in $sdc_file"
}
close $source
set violators [limit_violators $slew_limit]
set tight_violators [limit_violators $recover_slew_limit]
set recover_setup_floor [expr {min($setup_margin, [worst_slack max slow])}]
puts "recover: before, setup [worst_slack max slow] ns, [llength $violators] pins over a slew or load limit"
puts "recover: [llength $tight_violators] pins over $recover_slew_limit ns or a load limit"

# Size down, pass by pass, and take back what costs setup or breaks a limit
# Each pass takes one size off every cell whose output has more slack than its threshold.
# Cells on the paths that then end under the floor, and cells that drive a pin over a limit,
# go back to their size, for up to five rounds; a pass that still misses is taken back whole.
set resized [dict create]
foreach threshold $recover_thresholds {
  set pass {}
  foreach candidate [recover_candidates] {
    lassign $candidate name pin master smaller
    set output [get_pins -quiet $name/$pin]
    if {[llength $output] != 1} continue
    set slack [get_property $output slack_max]
    if {$slack ne "INF" && $slack < 1e29 && $slack >= $threshold} {
      replace_cell $name [lindex [get_lib_cells */$smaller] 0]
      lappend pass [list $name $master]
    }
  }
  set taken [dict create]
  foreach entry $pass {
    dict set taken {*}$entry
  }
  for {set round 1} {$round <= 5} {incr round} {
    estimate_parasitics -placement
    set late [expr {[worst_slack max slow] < $recover_setup_floor}]
    set over [limit_violators $recover_slew_limit]
    if {!$late && ![llength [new_violators $tight_violators $recover_slew_limit]]} break
    set back 0
    set suspects [pin_drivers $over]
    if {$late} {
      set suspects [concat $suspects [late_path_cells $recover_setup_floor]]
    }
    foreach name $suspects {
      if {[dict exists $taken $name]} {
        replace_cell $name [lindex [get_lib_cells */[dict get $taken $name]] 0]
        dict unset taken $name
        incr back
      }
    }
    puts "recover: threshold $threshold ns, round $round, setup [worst_slack max slow] ns, [llength $over] pins over a limit, $back cells back to their size"
    if {$back == 0} break
  }
  estimate_parasitics -placement
  set over [new_violators $violators $slew_limit]
  set setup_now [worst_slack max slow]
  if {$setup_now < $recover_setup_floor || [llength $over]} {
    dict for {name master} $taken {
      replace_cell $name [lindex [get_lib_cells */$master] 0]
    }
    puts "recover: threshold $threshold ns missed the floor, its [dict size $taken] cells taken back\
      (setup $setup_now ns, new pins over a limit: [lrange $over 0 4])"
    break
  }
  dict for {name master} $taken {
    if {![dict exists $resized $name]} {
      dict set resized $name $master
    }
  }
  puts "recover: threshold $threshold ns, [dict size $taken] cells sized down, setup [worst_slack max slow] ns"
}
set_max_transition $slew_limit [current_design]
estimate_parasitics -placement
puts [format "recover: %d cells sized down, cell area %.0f -> %.0f um2, setup %s ns" \
  [dict size $resized] $recover_area [dict get [cell_areas] cells] [worst_slack max slow]]
