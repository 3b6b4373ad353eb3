# Power at TT on a global-route database, with the workload's activity on the ports and register outputs
# The activity comes from release 1.4's sign-off run. Only ports and register outputs take it, so that every layout
# is charged on the same states, and the logic and repair cells get propagated activity.
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(RC_SCRIPT)

# Clocks as in operation, and the outputs' load
create_clock -name clk -period 1052 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]
estimate_parasitics -placement

# Only the activity table of the file is read: its own loop calls the sign-off timer's inner commands.
namespace eval ::so {}
set activity_file [open $::env(ACTIVITY)]
while {[gets $activity_file line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $activity_file

# The table counts transitions a second, the command takes them per library time unit (ps).
set per_second 1e-12
set ports 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk cfg_clk} || ![info exists ::so::activity($name)]} {
    continue
  }
  lassign $::so::activity($name) density duty
  set_power_activity -input_ports $port -density [expr {$density * $per_second}] -duty $duty
  incr ports
}

set registers 0
set missing 0
foreach pin [get_pins -of_objects [all_registers] -filter "direction == output"] {
  set name [string map {\\ {}} [get_full_name $pin]]
  regsub {/([A-Z]+)$} $name {.\1} key
  if {![info exists ::so::activity($key)]} {
    incr missing
    continue
  }
  lassign $::so::activity($key) density duty
  set_power_activity -pins $pin -density [expr {$density * $per_second}] -duty $duty
  incr registers
}
puts "activity from the workload on $ports input ports and $registers register outputs; $missing register outputs without it"
report_power -digits 4

# Repair cells by cause
set scene [expr {[info commands sta::cmd_scene] ne "" ? [sta::cmd_scene] : [sta::cmd_corner]}]
set totals [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {![regexp {^(load_slew|rebuffer|remap|hold|input|output)[0-9]+$} $name -> cause]} {
    continue
  }
  set power [lindex [sta::instance_power $inst $scene] end]
  if {![dict exists $totals $cause]} {
    dict set totals $cause 0.0
  }
  dict set totals $cause [expr {[dict get $totals $cause] + $power}]
}
set sum 0.0
dict for {cause power} $totals {
  puts [format "repair power %-9s %.4f mW" $cause [expr {$power * 1e3}]]
  set sum [expr {$sum + $power}]
}
puts [format "repair power total     %.4f mW" [expr {$sum * 1e3}]]
