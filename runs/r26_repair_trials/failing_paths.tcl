# Setup endpoints below a slack, with each path's start and the cells and wire on it, on a database's estimate
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
if {[info exists ::env(PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 10}]
set out [open $::env(OUTPUT) w]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
foreach path $paths {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  set cells 0
  set high_fanout 0
  foreach point [$path points] {
    set pin [$point pin]
    if {[get_property $pin direction] eq "output"} {
      incr cells
      set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
      set high_fanout [expr {max($high_fanout, $fanout)}]
    }
  }
  puts $out [join [list [$path slack] $start $end $cells $high_fanout] "\t"]
}
close $out
report_worst_slack -max
report_tns
