# Timing ECO on the routed design

source flow/settings.tcl
source flow/measure.tcl

# Both corners, each with the SRAMs' typical views
define_corners slow fast
read_db $build/6_route.odb
set fast_lib $cell_kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {slow fast} lib [list $slow_lib $fast_lib] {
  read_liberty -corner $corner $lib
  foreach view $sram_libs {
    read_liberty -corner $corner $view
  }
}
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters $npc_notch_cells -left 1 -right 1

# Parasitics: sign-off's own where they are given, else extracted here with each corner's rules
# The extraction refuses a layout with shorts. Timing then falls back on placement estimates,
# which the message says.
proc load_parasitics {} {
  global build
  set given [expr {[info exists ::env(SIGNOFF_SPEF_DIR)] && $::env(SIGNOFF_SPEF_DIR) ne ""}]
  foreach corner {slow fast} rules {max min} name {ss_100C_1v60 ff_n40C_1v95} {
    if {$given} {
      set spefs($corner) $::env(SIGNOFF_SPEF_DIR)/$name.spef
      continue
    }
    if {[catch {extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre} message]} {
      puts "eco: no extraction ($message), timing on placement estimates"
      estimate_parasitics -placement
      return
    }
    set spefs($corner) $build/eco_$corner.spef
    write_spef $spefs($corner)
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spefs($corner)
  }
}

# Setup to reach by the flow's own extraction, which reads about 0.2 ns below sign-off's
set eco_setup_margin 0.05

# Slew to reach by the same extraction, which reads some long nets' slews about 7% lighter
# than sign-off's (a detoured net read 0.71 ns here and 0.762 ns at sign-off in run r09)
set_max_transition 0.68 [current_design]


# Clock-pin slew at the slow corner that keeps sign-off's 150 ps at the typical corner
# A detoured tree net read 0.44 ns here against 0.27 ns at the typical corner in run r08.
set clock_slew_limit 0.22

load_parasitics
set setup [worst_slack max slow]
set hold [expr {min([worst_slack min fast], [worst_slack min slow])}]
without_straps {
  set slews [report_slew eco_before]
}
puts "eco: routed design, setup $setup ns at the slow corner, hold $hold ns, $slews pins over the slew limit"
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/eco_setup_paths_before.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/eco_hold_paths_before.rpt

# Route the detoured nets again, alone
# The detailed route of the whole design leaves some long nets at several times their span,
# where the rows were crowded at the time. Routed again into the finished design they mostly
# take a short path: in run r18, 106 such nets went back, the pins over the slew limit fell
# from 56 to 6 and setup rose from 0.06 to 0.54 ns.
# The span is that of the driver, the loads and the ports alone. The antenna repair puts its
# diodes along the detour, so that a span with them grows with the detour itself: net2673 of
# run r28 ran 2,774 um between pins 412 um apart, and its diodes 760 um up the east channel
# gave it a span of 1,183 um, which hid it. Those diodes come off before the net is routed
# again, and the antenna passes below put diodes where the new wire needs them. The diodes
# beside the SRAM pins (sram_diode_*) stay.
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return -1
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
set block [ord::get_db_block]
set detoured {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL"} continue
  set length [$wire getLength]
  set span [pin_span $net]
  if {$span >= 0 && $length > 300000 && $length > 2.5 * $span} {
    lappend detoured $net
  }
}
global_route -start_incremental
set diodes 0
foreach net $detoured {
  odb::dbWire_destroy [$net getWire]
  set off {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2" && ![string match sram_diode_* [$inst getName]]} {
      lappend off $inst
    }
  }
  foreach inst $off {
    odb::dbInst_destroy $inst
    incr diodes
  }
}
puts "eco: $diodes antenna diodes taken off the detoured nets"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set pass 1} {$pass <= 3} {incr pass} {
  set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
  if {$antennas == 0} {
    break
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
set markers [detailed_route_num_drvs]
puts "eco: [llength $detoured] detoured nets routed again, $antennas antenna violations, $markers rule markers"
if {$markers > 0 || $antennas > 0} {
  stop_flow "the detoured nets did not route clean again"
}
load_parasitics
set setup [worst_slack max slow]
set hold [expr {min([worst_slack min fast], [worst_slack min slow])}]
without_straps {
  set slews [report_slew eco_rerouted]
}
puts "eco: rerouted design, setup $setup ns at the slow corner, hold $hold ns, $slews pins over the slew limit"
write_db $build/6_rerouted.odb
write_def $build/6_rerouted.def

set clock_pins [count_slow_clock_pins $clock_slew_limit]
puts "eco: $clock_pins clock pins over $clock_slew_limit ns"
if {$setup >= $eco_setup_margin && $hold >= 0 && $slews == 0 && $clock_pins == 0} {
  puts "eco: nothing to mend"
  write_db $build/6_eco.odb
  write_def $build/6_eco.def
  exit
}

# One round of mending inside an incremental global route
# Sizing mends slew and setup. Buffers that the repairs add here find no room near their nets in
# the full rows, and their detours cost more than they gain. Only hold, and the few nets whose
# slew no driver size mends, get new cells.
proc mend_round {round} {
  global build reports eco_setup_margin sizing_path_count sizing_rounds clock_slew_limit

  # Record the cells as routed
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  # A later round splits at once, since a resized driver reads as mended on the old wires and
  # then its net is detoured again
  without_straps {
    if {$round == 1} {
      puts "eco: round $round, [size_slew_drivers 3] drivers upsized for slew"
    }
    puts "eco: round $round, [split_slow_nets sky130_fd_sc_hd__buf_8] detoured nets split by a buffer"
  }
  puts "eco: round $round, [split_slow_clock_nets sky130_fd_sc_hd__clkbuf_8 $clock_slew_limit] clock nets split by a buffer"
  # Later rounds clock the registers that the new routes left under the target later too, or
  # once more behind a second buffer
  if {[worst_slack max slow] < $eco_setup_margin} {
    puts "eco: round $round, [push_out_captures $eco_setup_margin sky130_fd_sc_hd__clkbuf] registers clocked later"
    if {$round == 1} {
      puts "eco: [size_worst_paths $eco_setup_margin $sizing_path_count $sizing_rounds] cells upsized on the worst paths"
    }
  }
  # Hold keeps a little margin after the later clocks of the first round, which take some of it
  set hold_margin [expr {$round == 1 ? 0.05 : 0.0}]
  if {[worst_slack min fast] < $hold_margin || [worst_slack min slow] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }

  # Legalize the new and resized cells
  # The rows are full here, so the neighbours may shift to make room rather than the new cells
  # landing far from their nets. Every net of a moved cell is routed again below.
  detailed_placement

  # Take the wires off every net whose pins changed or moved
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, [dict size $touched] nets to route again"
  global_route -end_incremental

  # Route the changes, then mend the antennas that the new wires break
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  for {set pass 1} {$pass <= 3} {incr pass} {
    set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
    puts "eco: round $round, $antennas antenna violations, pass $pass"
    if {$antennas == 0} {
      break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
  set markers [detailed_route_num_drvs]
  puts "eco: round $round, $markers rule markers after the ECO route"
  return $markers
}

# Mend, and mend again what the new routes still break
# A split net can be detoured again, and rerouted paths can lose setup, which shows only once
# they are routed and extracted. A round is kept only if it leaves no router marker, hold no
# worse, no more pins over a limit and setup no more than 0.05 ns worse (0.02 ns after the
# first round), and a later round only if it also mends some pin or gains setup. Otherwise
# the last kept round, or the rerouted design, passes through.
file copy -force $build/6_rerouted.odb $build/6_eco.odb
file copy -force $build/6_rerouted.def $build/6_eco.def
set kept [list $setup $hold [expr {$slews + $clock_pins}]]
for {set round 1} {$round <= 3} {incr round} {
  set markers [mend_round $round]
  load_parasitics
  set setup_now [worst_slack max slow]
  set hold_now [expr {min([worst_slack min fast], [worst_slack min slow])}]
  without_straps {
    set slews_now [report_slew eco_round_$round]
  }
  set over_now [expr {$slews_now + [count_slow_clock_pins $clock_slew_limit]}]
  puts "eco: after round $round, setup $setup_now ns, hold $hold_now ns, $over_now pins over a slew limit"
  lassign $kept setup_kept hold_kept over_kept
  set allowance [expr {$round == 1 ? 0.05 : 0.02}]
  set gained [expr {$round == 1 || $over_now < $over_kept || $setup_now > $setup_kept + 0.005}]
  if {$markers > 0 || $hold_now < min($hold_kept, 0) || $setup_now < min($setup_kept, 0) - $allowance || $over_now > $over_kept || !$gained} {
    puts "eco: round $round made matters worse, so the last kept design passes through"
    break
  }
  write_db $build/6_eco.odb
  write_def $build/6_eco.def
  set kept [list $setup_now $hold_now $over_now]
  report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/eco_setup_paths_after.rpt
  report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/eco_hold_paths_after.rpt
  if {$over_now == 0 && $setup_now >= $eco_setup_margin} {
    break
  }
}
lassign $kept setup_after hold_after over_after
puts "eco: after the ECO, setup $setup_after ns at the slow corner, hold $hold_after ns, $over_after pins over a slew limit"
