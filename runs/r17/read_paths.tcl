# Path readings on a routed block for run r17's record: worst endpoints of each path group, the worst path to
# each listed endpoint from the clock clk, and the worst path from each named port. It runs in the hand-off's
# timing session in place of its script: take the command that `make -n` prints for
# build/handoff/work/timing/committed_func_<corner>.slacks, put this script in place of the session's script, and
# set HANDOFF_SCRIPTS=flow/scripts, DEF and SPEF to the layout and the extraction to read, READ_DELAY (max or min),
# READ_ENDPOINTS_FILE (one pin a line) and READ_PORTS as wanted.
source [file join $::env(HANDOFF_SCRIPTS) handoff_load.tcl]

require MODE SDC CORNER KIT_CORNER PROCS
set corner $::env(CORNER)
set root [pwd]
load_layout [list $corner]
source $::env(PROCS)
set ::clock_tree_built 1
cd $root
foreach {name value} [list SIGNOFF_CORNER $::env(KIT_CORNER) SIGNOFF_ROLE $corner SIGNOFF_MODE $::env(MODE)] {
  set ::$name $value
  set ::env($name) $value
}
source $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef -corner $corner $::env(SPEF)

set delay [expr {[info exists ::env(READ_DELAY)] ? $::env(READ_DELAY) : "max"}]
puts "=== worst $delay endpoints of each path group"
report_checks -path_delay $delay -group_path_count 12 -endpoint_path_count 1 -format end -digits 2
# The endpoints to read stand one to a line in the file READ_ENDPOINTS_FILE names, since the make that runs a session
# would expand the dollar signs in the registers' names.
if {[info exists ::env(READ_ENDPOINTS_FILE)]} {
  set stream [open $::env(READ_ENDPOINTS_FILE)]
  set endpoints [split [string trim [read $stream]] "\n"]
  close $stream
  foreach endpoint $endpoints {
    puts "=== $delay path to $endpoint from clk"
    report_checks -path_delay $delay -from [get_clocks clk] -to [get_pins $endpoint] -fields {input_pin cap slew} \
      -digits 2
  }
}
if {[info exists ::env(READ_PORTS)]} {
  foreach port $::env(READ_PORTS) {
    puts "=== $delay path from $port"
    report_checks -path_delay $delay -from [get_ports $port] -format full_clock_expanded -digits 2
  }
}
