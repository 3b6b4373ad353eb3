# Worst paths into and out of the delta-table macros, with the committed SDC as sign-off reads it
source $::env(PROJECT)/flow/scripts/handoff_load.tcl
load_layout [list $::env(CORNER)]
source $::env(PROCS)
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $::env(KIT_CORNER) SIGNOFF_ROLE $::env(CORNER) SIGNOFF_MODE func] {
  set ::$name $value
  set ::env($name) $value
}
cd $::env(PROJECT)
source $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef -corner $::env(CORNER) $::env(SPEF)

# The eight table macros: DT1, DT2 and DT3
set tables [get_cells -hierarchical {*u_dt1*u_macro *u_dt2*u_macro *u_dt3*u_macro}]
puts "table macros: [llength $tables]"
foreach delay {max min} {
  puts "== from the table macros, $delay"
  report_checks -path_delay $delay -from $tables -format full_clock_expanded -fields {slew cap fanout} -digits 1
  puts "== to the table macros, $delay"
  report_checks -path_delay $delay -to $tables -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# Worst paths through the cells that the change added
set added {}
if {[info exists ::env(ADDED_CELLS)]} {
  set file [open $::env(ADDED_CELLS)]
  foreach name [split [string trim [read $file]] "\n"] {
    foreach cell [get_cells -quiet $name] {
      lappend added $cell
    }
  }
  close $file
}
puts "added cells: [llength $added]"
if {[llength $added]} {
  foreach delay {max min} {
    puts "== through the added cells, $delay"
    report_checks -path_delay $delay -through $added -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}
