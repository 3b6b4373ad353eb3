# Setup and hold of a metal fix's new paths, in one mode at one corner of the routed block: every path through a
# net that the fix made (NETS, a name pattern), loaded as the hand-off's timing sessions load the layout
source [file join [file dirname [info script]] handoff_load.tcl]

require MODE SDC CORNER KIT_CORNER PROCS NETS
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

set nets [get_nets $::env(NETS)]
if {[llength $nets] == 0} {
  puts "FAIL fix paths: no net matches $::env(NETS)"
  exit 1
}
puts "Paths through the [llength $nets] nets of the fix at $corner, mode $mode, with the hand-off's extraction"
foreach {label delay} {setup max hold min} {
  set ends {}
  foreach net $nets {
    foreach path [find_timing_paths -path_delay $delay -through $net -group_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $ends $end] || $slack < [lindex [dict get $ends $end] 0]} {
        dict set ends $end [list $slack [get_full_name [get_property $path startpoint]]]
      }
    }
  }
  if {[dict size $ends] == 0} {
    puts "FAIL fix paths: no $label path through the fix's nets"
    exit 1
  }
  foreach end [lsort [dict keys $ends]] {
    lassign [dict get $ends $end] slack start
    puts [format "%-6s %8.1f ps  %s to %s" $label $slack $start $end]
  }
}
