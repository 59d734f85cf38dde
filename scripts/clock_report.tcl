# Clock latency and skew report

# Sourced in a timing session behind the trees, it writes to the file named by clock_report.
# Latency is the late rising arrival at each register clock pin, derates included, and clock
# gates and macros count as no registers.

if {![info exists clock_report]} {
  set clock_report ""
}
set scenes [lmap scene [get_scenes] {get_name $scene}]
puts "clock_report: corners $scenes"

# Early and late arrival of a clock's rising edge at a pin
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  list $early $late
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

set lines {}
lappend lines [format "%-9s %-6s %6s %8s %8s %8s %8s %8s" clock corner sinks min mean max skew spread]

# Registers of each clock at each corner
set means [dict create]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [string match *lclkp* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    lappend pins $pin
  }
  foreach scene $scenes {
    set late {}
    set early {}
    foreach pin $pins {
      set arrival [clock_arrival $pin $name $scene]
      if {[llength $arrival]} {
        lappend early [lindex $arrival 0]
        lappend late [lindex $arrival 1]
      }
    }
    if {![llength $late]} {
      puts "clock_report: $name has no timed register at $scene"
      continue
    }
    lassign [summary $late] low mean high
    set spread [expr {$high - [lindex [summary $early] 0]}]
    dict set means $name $scene $mean
    lappend lines [format "%-9s %-6s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $name $scene [llength $late] $low $mean $high \
      [expr {$high - $low}] $spread]
    puts "clock_report: $name at $scene, [llength $late] registers, skew [format %.3f [expr {$high - $low}]] ns"
  }
}
lappend lines ""
lappend lines "spread: latest late arrival less earliest early arrival, derates included"
lappend lines ""

# SRAM clock pins against their interface registers
lappend lines [format "%-28s %-6s %8s %8s %8s %6s" macro corner clk0 registers offset count]
foreach cell [get_cells -filter "is_memory == 1"] {
  set macro [get_full_name $cell]
  set clock_pin [get_pins $macro/clk0]
  set clock [lindex [get_property $clock_pin clocks] 0]
  if {$clock eq ""} {
    puts "clock_report: $macro/clk0 carries no clock"
    lappend lines [format "%-28s no clock at clk0" $macro]
    continue
  }
  set name [get_name $clock]
  set inputs [get_pins -of_objects $cell -filter "direction == input && name != clk0 && name != clk1"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set registers {}
  foreach pin [get_fanin -to $inputs -startpoints_only -levels 3] {
    if {[get_property $pin is_register_clock]} {
      lappend registers $pin
    }
  }
  foreach pin [get_fanout -from $outputs -endpoints_only -levels 3] {
    set flop [get_cells -of_objects $pin]
    if {![get_property $flop is_memory]} {
      lappend registers {*}[get_pins -of_objects $flop -filter "is_register_clock"]
    }
  }
  set registers [lsort -unique $registers]
  foreach scene $scenes {
    set times {}
    foreach pin $registers {
      set arrival [clock_arrival $pin $name $scene]
      if {[llength $arrival]} {
        lappend times [lindex $arrival 1]
      }
    }
    set own [lindex [clock_arrival $clock_pin $name $scene] 1]
    if {![llength $times] || $own eq ""} {
      lappend lines [format "%-28s %-6s no timed interface register" $macro $scene]
      continue
    }
    set mean [lindex [summary $times] 1]
    lappend lines [format "%-28s %-6s %8.3f %8.3f %8.3f %6d" $macro $scene $own $mean [expr {$own - $mean}] [llength $times]]
  }
  puts "clock_report: $macro has [llength $registers] interface registers"
}
lappend lines ""
lappend lines "offset: clk0 late arrival less the mean late arrival of the registers that feed or take the macro"

if {$clock_report eq ""} {
  puts [join $lines "\n"]
} else {
  set file [open $clock_report w]
  puts $file [join $lines "\n"]
  close $file
  puts "clock_report: wrote $clock_report"
}
