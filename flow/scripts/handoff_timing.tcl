# Timing of the routed block in one mode at one corner: worst slacks, and on request the aged-timing and trunk reports
source [file join [file dirname [info script]] handoff_load.tcl]

require MODE SDC CORNER KIT_CORNER SLACKS
set mode $::env(MODE)
set corner $::env(CORNER)
set procs [expr {[info exists ::env(PROCS)] ? $::env(PROCS) : ""}]
set root [pwd]
set sdc [file normalize $::env(SDC)]
load_layout [list $corner]

# Constraints as sign-off reads them
# The committed SDC reads from the project's root with sign-off's procedures loaded. A hand-off SDC is read from its
# own folder without it, so that a call on anything outside that folder fails here.
if {$procs ne ""} {
  source $procs
  set ::clock_tree_built 1
  record_references
  cd $root
} else {
  cd [file dirname $sdc]
}
foreach {name value} [list SIGNOFF_CORNER $::env(KIT_CORNER) SIGNOFF_ROLE $corner SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
record_constraints
source $sdc
cd $root
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef -corner $corner $::env(SPEF)

# Worst slack of the paths that the options select, in ps; none where no path is constrained
proc worst_slack {delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? "none" : $worst}
}

# Port groups of the SDC: one for each set of ports that a set_input_delay or set_output_delay names, with the
# budget of each clock that the ports are timed against
proc port_label {names} {
  set bases {}
  foreach name $names {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
    dict lappend bases $base $bit
  }
  set prefixes {}
  dict for {base bits} $bases {
    set prefix [expr {[regexp {^([a-z]+)_} $base -> head] ? $head : $base}]
    dict lappend prefixes $prefix [list $base $bits]
  }
  set parts {}
  dict for {prefix entries} $prefixes {
    if {[llength $entries] > 1} {
      lappend parts ${prefix}_*
      continue
    }
    lassign [lindex $entries 0] base bits
    set bits [lsort -integer [lsearch -all -inline -not $bits {}]]
    if {[llength $bits] > 1} {
      lappend parts "$base\[[lindex $bits end]:[lindex $bits 0]\]"
    } else {
      lappend parts [expr {[llength $bits] ? "$base\[$bits\]" : $base}]
    }
  }
  join $parts " "
}

set groups {}
foreach entry $::recorded {
  lassign $entry command words
  if {$command eq "set_timing_derate"} {
    continue
  }
  set options {}
  set values {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in {-clock -reference_pin}} {
      dict set options $word [object_name [lindex $words [incr i]]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      dict set options $word 1
    } else {
      lappend values $word
    }
  }
  lassign $values delay ports
  set names [lsort [lmap port $ports {get_full_name $port}]]
  set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
  set clock [expr {[dict exists $options -clock] ? [dict get $options -clock] : "none"}]
  set key [list $direction [port_label $names]]
  if {![dict exists $groups $key]} {
    dict set groups $key [dict create ports $ports clocks {}]
  }
  foreach side {max min} {
    if {[dict exists $options -$side] || (![dict exists $options -max] && ![dict exists $options -min])} {
      dict set groups $key clocks $clock $side $delay
    }
  }
}
if {![dict size $groups]} {
  fail "the SDC sets no port delay"
}

# Slacks that the hand-off SDC must repeat
set slacks [list [list setup all [worst_slack max]] [list hold all [worst_slack min]]]
dict for {key group} $groups {
  lassign $key direction label
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  set setup [worst_slack max $ends [dict get $group ports]]
  set hold [worst_slack min $ends [dict get $group ports]]
  dict set groups $key setup $setup
  dict set groups $key hold $hold
  set clocks [join [dict keys [dict get $group clocks]] ,]
  lappend slacks [list setup "$direction $clocks $label" $setup] [list hold "$direction $clocks $label" $hold]
}
set stream [open $::env(SLACKS) w]
puts $stream [join $slacks "\n"]
close $stream
puts "slacks of $mode at $corner in $::env(SLACKS)"
foreach entry [lrange $slacks 0 1] {
  puts "worst [join $entry]"
}

# Reference pins that at_mean_arrival chose, with their own clock arrival midway between early and late
if {[info exists ::env(REFERENCES)] && $::env(REFERENCES) ne ""} {
  set stream [open $::env(REFERENCES) w]
  dict for {clock words} $::references {
    lassign $words option name reference_option pin
    if {$reference_option ne "-reference_pin"} {
      fail "at_mean_arrival $clock gave no reference pin, so the tree is not propagated"
    }
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    puts $stream [list $name [get_full_name $pin] [format %.1f $arrival]]
  }
  close $stream
}

# Clock tree below a port, found by cell function: buffers, inverters and clock gates are the tree, and every other
# clock pin is a sink. Returns {nets sinks others}: nets as {net level} in the order found, sinks as {pin kind
# inverted}, and the loads that are neither.
proc clock_tree {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on clock port $port"
  }
  set nets {}
  set sinks {}
  set others {}
  set pending [list [list [get_nets [[$bterm getNet] getName]] 0 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net level inverted
    lappend nets [list $net $level]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set gate [get_property $cell is_clock_gate]
      if {$gate || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        if {$gate} {
          lappend sinks [list $pin gate $inverted]
        }
        set below [expr {[get_property $cell is_inverter] ? !$inverted : $inverted}]
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} {
            lappend pending [list $next [expr {$level + 1}] $below]
          }
        }
      } elseif {[is_clock_pin $pin]} {
        lappend sinks [list $pin [expr {[get_property $cell is_memory] ? "macro" : "flop"}] $inverted]
      } else {
        lappend others $pin
      }
    }
  }
  list $nets $sinks $others
}

proc is_clock_pin {pin} {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set lib_pin [get_lib_pins -quiet "[get_full_name $cell]/[get_property $pin lib_pin_name]"]
  expr {$lib_pin ne "" && [get_property $lib_pin is_clock]}
}

if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  source [file join [file dirname [info script]] handoff_aged_timing.tcl]
}
if {[info exists ::env(TRUNKS)] && $::env(TRUNKS) ne ""} {
  source [file join [file dirname [info script]] handoff_trunks.tcl]
}
