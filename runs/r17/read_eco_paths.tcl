# The closing ECO's timing session, read without changing anything: the worst setup endpoints and the path to each
# listed endpoint, with input pins, loads and slews. It runs as the closing ECO's run script: take the command that
# `make -n` prints for build/eco/results/asap7/delta_prefetcher/base/6_final.odb, with RUN_SCRIPT set to this
# script, WORK_HOME to a folder of its own, ECO_SOURCE to the routed results to read and READ_ENDPOINTS_FILE to
# the list of endpoints (one pin a line).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -format end -digits 2
# The endpoints to read stand one to a line in the file READ_ENDPOINTS_FILE names, since the make that runs a session
# would expand the dollar signs in the registers' names.
if {[info exists ::env(READ_ENDPOINTS_FILE)]} {
  set stream [open $::env(READ_ENDPOINTS_FILE)]
  set endpoints [split [string trim [read $stream]] "\n"]
  close $stream
  foreach endpoint $endpoints {
    puts "=== max path to $endpoint from clk"
    report_checks -path_delay max -from [get_clocks clk] -to [get_pins $endpoint] -fields {input_pin cap slew} \
      -digits 2
  }
}
