# Aged clk arrival at each SRAM macro, against the flops that launch its inputs and capture its read data

# The corner only names the table, but is checked before the long reads
if {![info exists ::env(CORNER)] || $::env(CORNER) eq ""} {
  puts "FAIL macro clock arrival: environment variable CORNER is not set"
  exit 1
}
set corner $::env(CORNER)
source [file join [file dirname [info script]] clock_timing.tcl]

set macros [get_cells -quiet -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*"]
if {![llength $macros]} {
  fail "macro clock arrival: no SRAM macro (fakeram*, fakeregfile*) in the design"
}

# Clock pins of clk with their inversion
# A sink below an odd number of inverters rises on clk's falling edge, as in the insertion-delay check.
lassign [[get_clocks clk] waveform] rise_edge fall_edge
lassign [clock_network clk] nets sinks
set inverted [dict create]
foreach sink $sinks {
  dict set inverted [get_full_name [lindex $sink 0]] [lindex $sink 1]
}

proc arrival {pin} {
  set name [get_full_name $pin]
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "macro clock arrival: no rising clk arrival at $name ($value)"
  }
  expr {$value - ([dict get $::inverted $name] ? $::fall_edge : $::rise_edge)}
}

proc is_macro {cell} {
  string match fake* [get_property $cell ref_name]
}

# Clock arrivals of a group of timing start or end points, one per register
# Ports, macros and registers of other clocks are counted apart and left out of the figures.
proc group_arrivals {points} {
  set registers [dict create]
  set others 0
  foreach point $points {
    if {[sta::get_object_type $point] ne "pin"} {
      incr others
      continue
    }
    set cell [get_cells -of_objects $point]
    if {[is_macro $cell]} {
      incr others
      continue
    }
    set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    set clock_pin [lindex $clock_pins 0]
    if {[llength $clock_pins] != 1 || ![dict exists $::inverted [get_full_name $clock_pin]]} {
      incr others
      continue
    }
    dict set registers [get_full_name $clock_pin] [arrival $clock_pin]
  }
  return [list [dict values $registers] $others]
}

proc summary {values reference} {
  if {![llength $values]} {
    return [format "%5d %7s %7s %7s %7s" 0 - - - -]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%5d %7.1f %7.1f %7.1f %7.1f" [llength $values] [tcl::mathfunc::min {*}$values] $mean \
    [tcl::mathfunc::max {*}$values] [expr {$reference - $mean}]
}

# One row a macro
set by_name [dict create]
foreach macro $macros {
  dict set by_name [get_full_name $macro] $macro
}
set rows {}
set notes {}
foreach name [lsort [dict keys $by_name]] {
  set macro [dict get $by_name $name]
  set clock_pins {}
  set data_pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[clock_pin $pin]} {
      lappend clock_pins $pin
    } else {
      lappend data_pins $pin
    }
  }
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  if {![llength $clock_pins] || ![llength $data_pins] || ![llength $outputs]} {
    fail "macro clock arrival: $name has [llength $clock_pins] clock, [llength $data_pins] input and\
      [llength $outputs] output pins"
  }

  # The latest clock pin stands for the macro; a register file has one for each port.
  set pin_arrivals {}
  foreach pin $clock_pins {
    if {![dict exists $inverted [get_full_name $pin]]} {
      fail "macro clock arrival: [get_full_name $pin] is not on the clk tree"
    }
    lappend pin_arrivals [format "%s %.1f" [get_property $pin lib_pin_name] [arrival $pin]]
  }
  set macro_arrival [tcl::mathfunc::max {*}[lmap entry $pin_arrivals {lindex $entry 1}]]
  if {[llength $clock_pins] > 1} {
    lappend notes "$name: [join $pin_arrivals {, }] ps"
  }

  lassign [group_arrivals [get_fanin -to $data_pins -startpoints_only -flat]] launch launch_others
  lassign [group_arrivals [get_fanout -from $outputs -endpoints_only -flat]] capture capture_others
  lappend rows [list $name [get_property $macro ref_name] $macro_arrival [summary $launch $macro_arrival] \
    [summary $capture $macro_arrival] $launch_others $capture_others]
}

# Table
set width [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 0]}]]
puts ""
puts "Macro clock arrival at $corner, parasitics $parasitics"
puts "Late rising clk arrival in ps from the clk pin, propagated, with the constraints' derates. The flops launch the"
puts "macro's inputs or capture its outputs; diff is the macro's arrival minus the group's mean."
puts ""
puts [format "%-*s %-18s %7s  %-37s  %-37s  %s" $width "" "" "" "launching flops" "capturing flops" "left out"]
puts [format "%-*s %-18s %7s  %5s %7s %7s %7s %7s  %5s %7s %7s %7s %7s  %s" $width macro master clock \
  flops min mean max diff flops min mean max diff "launch, capture"]
foreach row $rows {
  lassign $row name master macro_arrival launch capture launch_others capture_others
  puts [format "%-*s %-18s %7.1f  %s  %s  %d, %d" $width $name $master $macro_arrival $launch $capture \
    $launch_others $capture_others]
}
foreach note $notes {
  puts "  $note"
}
puts "\nmacro clock arrival: [llength $rows] macros at $corner"
