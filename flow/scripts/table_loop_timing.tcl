# Setup of the table loop's two stages and into the SRAM macros, in one mode at one corner of the routed block.
# Loads the layout as the hand-off's timing sessions do, with sign-off's procedures, and prints one line for each
# group: its worst setup slack in ps, start, end and the number of cells on the data path.
#   out of the macros (S3): from the delta-table macros' read data to chain control and the tables' answers
#   into the macros (S4):   from chain control and the tables' answers to the delta-table macros' inputs
#   into the tables, any:   from anywhere to the delta-table macros' inputs
#   into the macros, any:   from anywhere to any macro's inputs, the filter's included
source [file join [file dirname [info script]] handoff_load.tcl]

require MODE SDC CORNER KIT_CORNER PROCS
set mode $::env(MODE)
set corner $::env(CORNER)
set root [pwd]
load_layout [list $corner]
source $::env(PROCS)
set ::clock_tree_built 1
cd $root
foreach {name value} [list SIGNOFF_CORNER $::env(KIT_CORNER) SIGNOFF_ROLE $corner SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
source [file normalize $::env(SDC)]
set_operating_conditions -analysis_type on_chip_variation
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef -corner $corner $::env(SPEF)

set table_macros [get_cells {u_core.u_tables.u_dt*.g_macro*.u_sram.u_macro}]
set all_macros [get_cells -filter "ref_name =~ fake*" *]
set loop_registers [get_cells -quiet -filter "ref_name =~ *DF*" {u_core.u_chain.* u_core.u_tables.u_dt*.answer_*}]
if {[llength $table_macros] != 8 || [llength $all_macros] != 10 || [llength $loop_registers] == 0} {
  puts "FAIL table loop: found [llength $table_macros] table macros, [llength $all_macros] macros and\
        [llength $loop_registers] loop registers"
  exit 1
}
set read_pins [get_pins -of_objects $table_macros -filter "direction == output"]
set table_inputs [get_pins -of_objects $table_macros -filter "direction == input"]
set macro_inputs [get_pins -of_objects $all_macros -filter "direction == input"]

proc worst {label arguments} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$arguments]
  if {[llength $paths] == 0} {
    puts "FAIL table loop: no path $label"
    exit 1
  }
  set path [lindex $paths 0]
  set cells 0
  set last ""
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && [get_full_name $cell] ne $last} {
      set last [get_full_name $cell]
      incr cells
    }
  }
  puts [format "%-28s %7.1f ps  %s to %s, %d cells" $label [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $cells]

  # Whole path with nets, for reading two layouts' paths cell by cell
  if {[info exists ::env(PATH_DETAIL)]} {
    set detail [open $::env(PATH_DETAIL) a]
    puts $detail "== $label"
    close $detail
    report_checks -path_delay max -group_path_count 1 {*}$arguments -format full_clock_expanded \
      -fields {slew cap fanout input_pin net} -digits 1 >> $::env(PATH_DETAIL)
  }
}
if {[info exists ::env(PATH_DETAIL)]} {
  file delete $::env(PATH_DETAIL)
}
puts "Setup of the table loop at $corner, mode $mode, with the hand-off's extraction"
worst "out of the macros (S3)" [list -from $read_pins -to $loop_registers]
worst "into the macros (S4)" [list -from $loop_registers -to $table_inputs]
worst "into the tables, any start" [list -to $table_inputs]
worst "into the macros, any start" [list -to $macro_inputs]

# Named paths of another layout, read here for comparison: one line each of label, start cell, a pin it passes and
# end pin
if {[info exists ::env(PATH_PAIRS)] && [info exists ::env(PATH_DETAIL)]} {
  set pairs [open $::env(PATH_PAIRS)]
  while {[gets $pairs line] >= 0} {
    if {[llength $line] != 4} {
      continue
    }
    lassign $line label start through end
    set detail [open $::env(PATH_DETAIL) a]
    puts $detail "== $label"
    close $detail
    report_checks -path_delay max -from [get_cells $start] -through [get_pins $through] -to [get_pins $end] \
      -format full_clock_expanded -fields {slew cap fanout input_pin net} -digits 1 >> $::env(PATH_DETAIL)
  }
  close $pairs
}
