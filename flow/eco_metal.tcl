# Metal-only change of release 1.3 on release 1.2's routed database
# STATUS[1] and the identifier's revision are made from spare cells that release 1.2 placed.
# No cell is added, removed or moved: spare inputs leave their cluster's tie net for the
# logic, outputs drive new nets, a few pins of the read multiplexer are rewired, and only the
# nets so touched are routed again.

source flow/settings.tcl
source flow/measure.tcl

set eco_dir $::env(ECO_DIR)
set eco_reports $eco_dir/reports
file mkdir $eco_dir $eco_reports

define_corners slow fast
read_db $build/7_final.odb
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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Instance and net lookups that stop the stage when release 1.2's object is missing
proc base_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    stop_flow "instance $name of release 1.2 is not in the database"
  }
  return $inst
}

proc base_net {name {driver_master ""}} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    stop_flow "net $name of release 1.2 is not in the database"
  }
  if {$driver_master ne ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__$driver_master"} {
      stop_flow "net $name is not driven by a $driver_master as in release 1.2"
    }
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop_flow "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# Logic that the change joins
# The names of combinational nets are synthesis's own. They are safe to use because the stage
# runs only on a base whose DEF matches release 1.2's checksum (eco/base.txt); each is also
# checked against the master of its driver.
set started_reg [base_inst {u_sequencer.started$_DFFE_PN0P_}]
set hold_snapshot_reg [base_inst {u_regs.u_status_crossing.snapshot[165]$_DFF_P_}]
set hold_copy_reg [base_inst {u_regs.u_status_crossing.target_data[165]$_DFF_P_}]
set read0_gate [base_inst u_regs._0988_]
set read1_gate [base_inst u_regs._0990_]

set started [pin_net $started_reg Q]
set input_ready [base_net _1517_ nor2_1]
set slot_last [base_net u_sequencer._010_ inv_1]
set not_id_address [base_net u_regs._0089_ nand2_2]
set read0_term [pin_net $read0_gate A3]
set read1_term [pin_net $read1_gate A1]

# The copy's clear enable: the AND gate before the status-hold copy takes the snapshot and it
set copy_and [[pin_net $hold_copy_reg D] getFirstOutput]
if {$copy_and eq "NULL" || [[[$copy_and getInst] getMaster] getName] ne "sky130_fd_sc_hd__and2_1"} {
  stop_flow "the status-hold copy is not loaded through an and2_1 as in release 1.2"
}
set copy_and [$copy_and getInst]
set hold_snapshot [pin_net $hold_snapshot_reg Q]
if {[pin_net $copy_and A] ne $hold_snapshot} {
  stop_flow "the status-hold copy's gate does not take the snapshot on A"
}
set not_clear [pin_net $copy_and B]

# STATUS's select: the two decode inputs of the read term that carries the status-hold copy
set hold_copy [pin_net $hold_copy_reg Q]
set status_select {}
foreach iterm [$hold_copy getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__a32oi_2" && [[$iterm getMTerm] getName] eq "A2"} {
    set status_select [list [pin_net [$iterm getInst] A1] [pin_net [$iterm getInst] A3]]
  }
}
if {[llength $status_select] != 2} {
  stop_flow "no read term of the status-hold copy with its two address decodes"
}

# Spares that the change takes: role, spare instance, the instance whose logic it joins, and
# its connections (pin, then a net or the name of a new net). Each spare is the nearest free
# one of its cell to that instance, taken in this order; the stage checks that it still is.
# A reset pin on "high" is held inactive by the cluster's tie cell.
set spare_roles [list \
  [list not_started     spare_c1_r1_inv_2_0      $started_reg   [list A $started Y eco_not_started]] \
  [list wait_decided    spare_c1_r1_nor2_2_0     $started_reg   [list A eco_not_started B $input_ready Y eco_wait_decided]] \
  [list wait_next       spare_c1_r1_mux2_2_0     $started_reg   [list A0 eco_input_wait A1 eco_wait_decided S $slot_last X eco_input_wait_next]] \
  [list input_wait      spare_c1_r1_sdfrtp_2_0   $started_reg   [list CLK [pin_net $started_reg CLK] RESET_B [pin_net $started_reg RESET_B] \
                                                                  D eco_input_wait_next Q eco_input_wait]] \
  [list wait_snapshot   spare_c1_r1_sdfrtp_2_1   $hold_snapshot_reg [list CLK [pin_net $hold_snapshot_reg CLK] RESET_B high \
                                                                  D eco_input_wait Q eco_wait_snapshot]] \
  [list wait_copy_next  spare_c1_r1_and2_2_0     $hold_copy_reg [list A eco_wait_snapshot B $not_clear X eco_wait_copy_next]] \
  [list wait_copy       spare_c1_r0_sdfrtp_2_0   $hold_copy_reg [list CLK [pin_net $hold_copy_reg CLK] RESET_B high \
                                                                  D eco_wait_copy_next Q eco_wait_copy]] \
  [list status_select   spare_c1_r0_mux2_2_0     $read1_gate    [list A1 [lindex $status_select 0] S [lindex $status_select 1] X eco_status_select]] \
  [list read1_other_n   spare_c1_r0_inv_2_0      $read1_gate    [list A $read1_term Y eco_read1_other_n]] \
  [list read1_term      spare_c1_r0_a21oi_1_0    $read1_gate    [list A1 eco_status_select A2 eco_wait_copy B1 eco_read1_other_n Y eco_read1_term]] \
  [list read0_term      spare_c1_r0_and2_2_0     $read0_gate    [list A $read0_term B $not_id_address X eco_read0_term]] \
]

# Pins of release 1.2's cells moved onto the new terms
set rewired [list \
  [list $read1_gate A1 eco_read1_term] \
  [list $read0_gate A3 eco_read0_term] \
]

# Scan chains: each used flop enters after the register whose logic it joins
set chain_after [dict create input_wait $started_reg wait_snapshot $hold_snapshot_reg wait_copy $hold_copy_reg]

# Settings for a test of the stage's stops
if {[info exists ::env(ECO_OVERRIDES)] && $::env(ECO_OVERRIDES) ne ""} {
  source $::env(ECO_OVERRIDES)
}

# Spare clusters, their members and centres
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}_(c\\d+_r\\d+)_(.+)\$" [$inst getName] -> cluster member]} continue
  dict lappend clusters $cluster $inst
}
if {![dict size $clusters]} {
  stop_flow "no spare cluster in the database"
}
set cluster_centres [dict create]
dict for {cluster members} $clusters {
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  dict set cluster_centres $cluster [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# A spare is free while every signal input is on its cluster's tie net and no output drives a net
proc spare_free {inst cluster} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK RESET}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || [$net getName] ne "${::spare_prefix}_${cluster}_tie_lo"} {
        return 0
      }
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Check each named spare: present, free, within reach, and the nearest free one of its cell
set chosen [dict create]
set used_names {}
foreach role $spare_roles {
  lassign $role name spare anchor connections
  set inst [$block findInst $spare]
  if {$inst eq "NULL" || ![regexp "^${spare_prefix}_(c\\d+_r\\d+)_" $spare -> cluster] || ![dict exists $clusters $cluster]} {
    stop_flow "spare $spare for $name is not found"
  }
  if {$spare in $used_names || ![spare_free $inst $cluster]} {
    stop_flow "spare $spare for $name is not free"
  }
  lassign [centre $anchor] anchor_x anchor_y
  set master [[$inst getMaster] getName]
  set distance_of [dict create]
  dict for {other members} $clusters {
    lassign [dict get $cluster_centres $other] x y
    dict set distance_of $other [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
  }
  set distance [dict get $distance_of $cluster]
  if {$distance > $spare_reach} {
    stop_flow [format "spare %s for %s lies %.1f um from %s, over the reach of %.0f um" \
      $spare $name $distance [$anchor getName] $spare_reach]
  }
  dict for {other members} $clusters {
    if {[dict get $distance_of $other] >= $distance} continue
    foreach candidate $members {
      if {[[$candidate getMaster] getName] eq $master && [$candidate getName] ni $used_names && [spare_free $candidate $other]} {
        stop_flow [format "spare %s for %s is not the nearest free %s: %s lies %.1f um from %s" $spare $name $master \
          [$candidate getName] [dict get $distance_of $other] [$anchor getName]]
      }
    }
  }
  lappend used_names $spare
  dict set chosen $name [list $inst $cluster $distance]
  puts [format "eco_metal: %-14s %-26s %6.1f um from %s" $name $spare $distance [$anchor getName]]
}

# Nets before the change, for the count of what is routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
    dict set ::touched [$net getName] $net
  }
}

# Net by name, made when it is one of the change's own
proc eco_net {name} {
  if {[string match eco_* $name]} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
  }
  return $name
}

# Move one pin onto a net
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stop_flow "[$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

global_route -start_incremental

# Connect the spares
set report [open $eco_reports/eco_spares.rpt w]
puts $report "# instance\tmaster\tcluster\trole\tdistance_um\tconnections"
foreach role $spare_roles {
  lassign $role name spare anchor connections
  lassign [dict get $chosen $name] inst cluster distance
  $inst setDoNotTouch 0
  [$block findNet ${spare_prefix}_${cluster}_tie_lo] setDoNotTouch 0
  set pins {}
  foreach {pin target} $connections {
    if {$target eq "high"} {
      set tie [base_inst ${spare_prefix}_${cluster}_tie]
      $tie setDoNotTouch 0
      set target [[ord::get_db_block] findNet eco_${cluster}_tie_hi]
      if {$target eq "NULL"} {
        set target [odb::dbNet_create $block eco_${cluster}_tie_hi]
        [$tie findITerm HI] connect $target
      }
    }
    set net [eco_net $target]
    move_pin $inst $pin $net
    lappend pins $pin=[$net getName]
  }

  # Stitch a flop into the chain of the register it joins
  if {[dict exists $chain_after $name]} {
    set previous [dict get $chain_after $name]
    set link [pin_net $previous Q]
    set next {}
    foreach iterm [$link getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      stop_flow "[$previous getName] has [llength $next] chain successors, not one"
    }
    set next [lindex $next 0]
    set next_inst [$next getInst]
    move_pin $inst SCD $link
    move_pin $inst SCE [pin_net $previous SCE]
    move_pin $next_inst SCD [$block findNet [dict get [dict create {*}$connections] Q]]
    lappend pins SCD=[$link getName] SCE=[[pin_net $previous SCE] getName]
    dict set chain_after $name [list $previous $next_inst]
  }
  puts $report [join [list [$inst getName] [[$inst getMaster] getName] $cluster $name [format %.1f $distance] [join $pins " "]] "\t"]
  $inst setDoNotTouch 1
}
close $report

foreach rewire $rewired {
  lassign $rewire inst pin target
  move_pin $inst $pin [eco_net $target]
  puts "eco_metal: [$inst getName]/$pin moved to $target"
}

# Every new net has a driver and a load
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    stop_flow "new net [$net getName] is left open: $drivers drivers, $loads loads"
  }
}

# Take the wires off every touched net, then route them again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set report [open $eco_reports/eco_nets.rpt w]
foreach name [lsort [dict keys $touched]] {
  puts $report $name
}
close $report
puts "eco_metal: [dict size $touched] nets to route again"
global_route -end_incremental

# The router routes the touched nets and moves neighbouring wires aside where its first pass
# leaves violations (152 nets in run r22), so the nets rerouted outnumber those touched
detailed_route -output_drc $eco_reports/eco_metal_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
set antennas [check_antennas -report_file $eco_reports/eco_metal_antennas.rpt]
puts "eco_metal: $markers routing rule markers, $antennas antenna violations"

# A touched net with two pins or more must carry a wire
set open {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open]} {
  stop_flow "nets left open: [join $open {, }]"
}
if {$markers > 0 || $antennas > 0} {
  stop_flow "the change did not route clean"
}

# Scan chain report with the spares stitched in
# A chain is found by walking from a register along the scan data pins, through the buffers,
# inverters and delay cells that repair put on some links, to its last register.
proc chain_next {inst} {
  set nets [list [pin_net $inst Q]]
  set visited [dict create]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $load
        continue
      }
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inputs 0
      set outputs {}
      foreach mterm [[$load getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
          incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
          lappend outputs [$mterm getName]
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1 && [set out [[$load findITerm [lindex $outputs 0]] getNet]] ne "NULL"} {
        lappend nets $out
      }
    }
  }
  return $found
}

proc chain_last {inst} {
  set seen 0
  while {[llength [set next [chain_next $inst]]]} {
    if {[llength $next] > 1} {
      stop_flow "[$inst getName] feeds [llength $next] scan data pins"
    }
    set inst [lindex $next 0]
    if {[incr seen] > 100000} {
      stop_flow "scan chain through [$inst getName] does not end"
    }
  }
  return $inst
}

set added [dict create]
dict for {name link} $chain_after {
  set last [[chain_last [lindex $link 0]] getName]
  dict lappend added $last $name
}
set source [open $build/reports/scan_chains.rpt]
set lines [split [string trim [read $source]] "\n"]
close $source
set report [open $eco_reports/scan_chains.rpt w]
set placed 0
foreach line $lines {
  set fields [regexp -all -inline {\S+} $line]
  set last [lindex $fields 5]
  if {[dict exists $added $last]} {
    set count [llength [dict get $added $last]]
    lset fields 3 [expr {[lindex $fields 3] + $count}]
    incr placed $count
    puts "eco_metal: chain [lindex $fields 1] ([lindex $fields 2]) takes [join [dict get $added $last] {, }], now [lindex $fields 3] registers"
  }
  puts $report [join $fields " "]
}
close $report
if {$placed != [dict size $chain_after]} {
  stop_flow "only $placed of [dict size $chain_after] spare flops found on a chain of release 1.2"
}

# Timing with the wires as routed, against release 1.2's final figures
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach corner {slow fast} rules {max min} {
  if {[catch {extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre} message]} {
    stop_flow "extraction failed: $message"
  }
  write_spef $eco_dir/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/final_$corner.spef
}
set report [open $eco_reports/eco_timing.rpt w]
set failed {}
foreach side {max min} label {setup hold} {
  foreach corner {slow fast} {
    set before 1e30
    set source [open $build/reports/final_${label}_$corner.rpt]
    foreach {all group slack} [regexp -all -inline -line {^(\S.*?)\s+(-?[\d.]+)\s*$} [read $source]] {
      set before [expr {min($before, $slack)}]
    }
    close $source
    set after [worst_slack $side $corner]
    puts $report [format "%s %s before %.3f after %.3f" $label $corner $before $after]
    puts [format "eco_metal: %s at %s %.3f ns, release 1.2 %.3f ns" $label $corner $after $before]
    if {$after < 0} {
      lappend failed "$label at $corner"
    }
  }
}
report_checks -path_delay max -through [get_nets eco_*] -group_path_count 10 -digits 3 > $eco_reports/eco_setup_paths.rpt
report_checks -path_delay min -through [get_nets eco_*] -group_path_count 10 -digits 3 > $eco_reports/eco_hold_paths.rpt
without_straps {
  set slews [report_slew eco_metal]
  with_output_to_variable text {report_check_types -max_capacitance -violators -digits 4}
}
set capacitances [regexp -all -line {\(VIOLATED\)} $text]
puts $report "slew_violations $slews"
puts $report "capacitance_violations $capacitances"
close $report
puts "eco_metal: $slews pins over the slew limit, $capacitances over the capacitance limit"
if {[llength $failed] || $slews > 0 || $capacitances > 0} {
  stop_flow "timing does not close after the change: [join $failed {, }]"
}

# Spare plan of release 1.2, for the inventory of the changed layout
file copy -force $build/reports/spare_plan.rpt $eco_reports/spare_plan.rpt
file mtime $eco_reports/spare_plan.rpt [clock seconds]

write_db $eco_dir/7_final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
