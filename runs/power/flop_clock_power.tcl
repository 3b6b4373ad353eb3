# Clock-pin share of each register's and clock gate's power on the workload
# The workload's activity from the power run is applied to every pin, then the data pins and outputs of every
# flop are set still. What a flop draws then is its clock pin's internal power and its leakage, which the power
# breakdown takes from the flop's total to split clock from data.

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $::env(PLATFORM_LIB)/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] 0]
  }
}
foreach lib [glob $::env(PLATFORM_LIB)/fake*.lib] { read_liberty $lib }
read_db $::env(DATABASE)

read_spef $::env(SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
# The power run's annotation file names the kernel's own setters, which this shell lacks. Its rates are per second.
namespace eval ::so {}
proc ::sta::set_power_pin_activity {pin rate duty} {
  set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port rate duty} {
  set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
}
source $::env(ACTIVITY)

# The same figures as the power run's table before the change, for a comparison
set check [open $::env(OUTPUT).before w]
foreach inst [get_cells -hierarchical *] {
  if {[regexp {^(SDF|ICG|BUFx12f)} [get_property $inst ref_name]]} {
    puts $check [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
      {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
}
close $check

# Registers' data pins and outputs held still, each at the share of time high that the workload gave it, so that
# state-dependent clock-pin tables keep their weights. Clock gates keep their enables as they are.
set registers {}
set held {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^ICG} $cell]} {
    lappend registers $inst
    continue
  }
  if {![regexp {^(SDF|DFF|DHL|DLL)} $cell]} continue
  lappend registers $inst
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output" || [regexp {/(D|SI|SE)$} [get_full_name $pin]]} {
      lappend held $pin [lindex [get_property $pin activity] 1]
    }
  }
}

# All read before any is set, since each change starts the activity over
foreach {pin duty} $held {
  set_power_activity -pins $pin -density 0 -duty $duty
}

set table [open $::env(OUTPUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $registers {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "REGISTERS [llength $registers]"
