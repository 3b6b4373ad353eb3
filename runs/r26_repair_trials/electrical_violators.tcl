# Slew and capacitance violators before repair, one line per driver pin
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
estimate_parasitics -placement
set out [open $::env(OUTPUT) w]
foreach net [get_nets *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads]} {
    continue
  }
  set worst 0
  foreach pin [concat $drivers $loads] {
    foreach rf {rise fall} {
      set slew [get_property $pin slew_max_$rf]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  if {$worst > $::env(SLEW_LIMIT)} {
    puts $out [join [list [get_full_name $drivers] [llength $loads] [format %.1f $worst]] "\t"]
  }
}
close $out
report_check_types -max_capacitance -violators
