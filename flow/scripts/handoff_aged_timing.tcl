# Aged-timing section of one mode and corner, sourced by handoff_timing.tcl once the constraints are read

set report $::env(REPORT)
set run [expr {[info exists ::env(RUN)] && $::env(RUN) ne "" ? "Run $::env(RUN)" : "Routed block"}]
proc emit {args} {
  set stream [open $::report a]
  puts $stream [join $args "\n"]
  close $stream
}
close [open $report w]

# Operating point from the kit's sequential library of this corner
set point ""
foreach liberty $::env(LIBERTY_$corner) {
  if {[regexp {_SEQ_} $liberty] && ![regexp {\.gz$} $liberty]} {
    set stream [open $liberty]
    set text [read $stream 20000]
    close $stream
    if {[regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts] &&
        [regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> degrees]} {
      set point [format "%s V, %g C" $volts $degrees]
    }
    break
  }
}
if {$point eq ""} {
  fail "no sequential library of $corner gives its voltage and temperature"
}

emit "Aged timing: mode $mode, corner $::env(KIT_CORNER) ($corner, $point)" \
  "$run: [string map [list $root/ {}] $::env(DEF)], parasitics [file tail $::env(SPEF)],\
   constraints [string map [list $root/ {}] $sdc]" ""

# Derates
emit "Derates as the constraints set them at this corner"
set derates 0
foreach entry $::recorded {
  lassign $entry command words shown
  if {$command eq "set_timing_derate"} {
    emit "  set_timing_derate $shown"
    incr derates
  }
}
if {!$derates} {
  fail "the constraints set no derate"
}
emit ""

# Worst paths
set fields {slew capacitance input_pins fanout}
emit "Worst slacks: setup [lindex $slacks 0 2] ps, hold [lindex $slacks 1 2] ps" "" \
  "Worst setup path of each path group"
report_checks -path_delay max -format full_clock_expanded -fields $fields -digits 1 >> $report
emit "" "Worst hold path of each path group"
report_checks -path_delay min -format full_clock_expanded -fields $fields -digits 1 >> $report

# Chained table loop
set tables [lsort [lmap cell [get_cells -filter "is_memory == 1" *u_tables*] {get_full_name $cell}]]
if {![llength $tables]} {
  fail "no delta-table macro (a memory under u_tables) in the netlist"
}
set tables [get_cells $tables]
emit "" "Table loop: paths from and to the [llength $tables] delta-table macros" \
  "Every figure of a path through a macro is an estimate, because the macros have typical-only views."
foreach {delay ends title} {max -from "Setup, from the macros" max -to "Setup, to the macros"
                            min -from "Hold, from the macros" min -to "Hold, to the macros"} {
  emit "" "$title, worst endpoints"
  report_checks -path_delay $delay $ends $tables -group_path_count 6 -endpoint_path_count 1 -format end \
    -digits 1 >> $report
}
emit "" "Worst setup path from the macros"
report_checks -path_delay max -from $tables -format full_clock_expanded -fields $fields -digits 1 >> $report
emit "" "Worst setup path to the macros"
report_checks -path_delay max -to $tables -format full_clock_expanded -fields $fields -digits 1 >> $report

# Port groups against their budgets
emit "" "Port budgets, each group as the constraints set it" \
  "The largest budget met is the budget plus the setup slack." ""
set row "%-6s %-12s %8s %9s %9s %8s %9s  %s"
emit [format $row Dir Clock "Budget" "Setup" "Largest" "Min" "Hold" Ports] \
  [format $row "" "" "max, ps" "slack" "met" "ps" "slack" ""]
dict for {key group} $groups {
  lassign $key direction label
  set clocks [dict get $group clocks]
  set budgets {}
  set minimums {}
  dict for {clock sides} $clocks {
    lappend budgets [expr {[dict exists $sides max] ? [dict get $sides max] : ""}]
    lappend minimums [expr {[dict exists $sides min] ? [dict get $sides min] : ""}]
  }
  set budgets [lsort -unique $budgets]
  set minimums [lsort -unique $minimums]
  set setup [dict get $group setup]
  set budget [expr {[llength $budgets] == 1 ? [lindex $budgets 0] : [join $budgets /]}]
  set largest [expr {[string is double -strict $budget] && [string is double -strict $setup] ? \
    [format %.1f [expr {$budget + $setup}]] : "-"}]
  set shown [lmap value [list $budget $setup [join $minimums /] [dict get $group hold]] {
    expr {[string is double -strict $value] ? [format %.1f $value] : ($value eq "" ? "-" : $value)}
  }]
  emit [format $row $direction [join [dict keys $clocks] ,] [lindex $shown 0] [lindex $shown 1] $largest \
    [lindex $shown 2] [lindex $shown 3] $label]
}

# Insertion delay
emit "" "Insertion delay from the clock pin, late (derated as for setup, with aging) and early (derated as for hold,\
  without aging)" ""
set row "%-8s %-52s %6s %8s %8s %8s %8s %8s %8s"
emit [format $row Clock Sinks Count "Late min" max mean "Early min" max mean]
foreach port {clk cfg_clk} {
  lassign [[get_clocks $port] waveform] rise_edge fall_edge
  lassign [clock_tree $port] nets sinks others
  set kinds {}
  foreach sink $sinks {
    lassign $sink pin kind inverted
    set edge [expr {$inverted ? $fall_edge : $rise_edge}]
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    if {abs($late) > 1e6 || abs($early) > 1e6} {
      fail "no $port arrival at [get_full_name $pin]"
    }
    set group [dict get {flop flops gate "clock gates" macro ""} $kind]
    if {$group eq ""} {
      set group [get_full_name [get_cells -of_objects $pin]]
    }
    dict lappend kinds $group [list $late $early]
  }
  foreach group [lsort -dictionary [dict keys $kinds]] {
    set times [dict get $kinds $group]
    set lates [lmap time $times {lindex $time 0}]
    set earlies [lmap time $times {lindex $time 1}]
    emit [format $row $port $group [llength $times] \
      [format %.1f [tcl::mathfunc::min {*}$lates]] [format %.1f [tcl::mathfunc::max {*}$lates]] \
      [format %.1f [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]] \
      [format %.1f [tcl::mathfunc::min {*}$earlies]] [format %.1f [tcl::mathfunc::max {*}$earlies]] \
      [format %.1f [expr {[tcl::mathop::+ {*}$earlies] / [llength $earlies]}]]]
  }
}
emit ""
puts "aged timing of $mode at $corner in $report"
