# Failing setup endpoints of the routed block in one mode at one corner, one line each with the path's cells, for
# checks/path_classes.py. Loads the layout as the hand-off's timing sessions do, with sign-off's procedures, and writes
# PATHS: slack, start, end, then each cell on the data path as {instance master}, in ps. With NETLIST set, the
# synthesized netlist is timed instead, with ideal clocks and no wires.
source [file join [file dirname [info script]] handoff_load.tcl]

require MODE SDC CORNER KIT_CORNER PROCS PATHS
set mode $::env(MODE)
set corner $::env(CORNER)
set root [pwd]
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : ""}]
if {$netlist eq ""} {
  load_layout [list $corner]
} else {
  require_files LEFS LIBERTY_$corner
  suppress_message STA 1212
  define_corners $corner
  foreach liberty $::env(LIBERTY_$corner) {
    read_liberty -corner $corner $liberty
  }
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_verilog $netlist
  link_design delta_prefetcher
}

source $::env(PROCS)
set ::clock_tree_built [expr {$netlist eq ""}]
cd $root
foreach {name value} [list SIGNOFF_CORNER $::env(KIT_CORNER) SIGNOFF_ROLE $corner SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
source [file normalize $::env(SDC)]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {$netlist eq ""} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  read_spef -corner $corner $::env(SPEF)
}

proc point_name {pin} {
  set name [get_full_name $pin]
  expr {$name eq "" ? "none" : $name}
}

set paths [find_timing_paths -path_delay max -slack_max $limit -group_path_count 200000 -endpoint_path_count 1 \
             -unique_paths_to_endpoint]
set stream [open $::env(PATHS) w]
set count 0
foreach path $paths {
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    continue
  }
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set instance [get_full_name $cell]
    if {[llength $cells] && [lindex $cells end 0] eq $instance} {
      continue
    }
    lappend cells [list $instance [get_property [get_lib_cells -of_objects $cell] name]]
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $stream [list [format %.1f $slack] [point_name $start] [point_name $end] $cells]
  incr count
}
close $stream
puts "$count endpoints of $mode at $corner with setup slack under $limit ps in $::env(PATHS)"
