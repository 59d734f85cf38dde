# Scan flop swap

source flow/settings.tcl
source flow/measure.tcl

read_db $build/2_pdn.odb

set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
  stop_flow "$scan_enable reaches nothing"
}

# Collect the flops and their twins
set flops {}
set stranded {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df|dl[rx])} $name]} continue
  set twin [scan_master $name]
  if {$twin eq ""} {
    lappend stranded "[$inst getName] ($name)"
  } else {
    lappend flops $inst $twin
  }
}
if {[llength $stranded]} {
  stop_flow "[llength $stranded] registers have no approved scan flop, such as [lrange $stranded 0 2]"
}

# Swap each flop for its twin, keeping its name and nets
set counts [dict create]
foreach {inst twin} $flops {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  dict incr counts "[[$inst getMaster] getName] -> $twin"
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable_net

  # Hold the scan input on the flop's own output until the chains are stitched
  set output [$scan findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}_scan_q]
  }
  [$scan findITerm SCD] connect [$output getNet]
}
global_connect

set report [open $reports/scan_swap.rpt w]
dict for {swap count} $counts {
  puts $report "$count $swap"
  puts "scan: $count x $swap"
}
close $report
puts "scan: [expr {[llength $flops] / 2}] flops swapped"

write_db $build/3_scan.odb
write_def $build/3_scan.def
