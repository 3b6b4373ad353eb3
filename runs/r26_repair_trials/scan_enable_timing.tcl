# Setup of the scan enable paths on a clock-tree database: slack at the SE and TE pins, and the worst path
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set paths [find_timing_paths -path_delay max -from [get_ports scan_en] -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set histogram [dict create]
foreach path $paths {
  set bin [expr {int(floor([$path slack] * 1e12 / 50.0)) * 50}]
  dict incr histogram $bin
}
puts "scan_en endpoints: [llength $paths]"
foreach bin [lsort -integer [dict keys $histogram]] {
  puts [format "  slack %5d to %5d ps: %d" $bin [expr {$bin + 50}] [dict get $histogram $bin]]
}
report_checks -path_delay max -from [get_ports scan_en] -format full_clock_expanded -fields {fanout cap slew} -digits 1
