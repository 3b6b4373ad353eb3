# Trunk of clk: root among the hubs, hubs among their taps, a tap in each region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Trunk layers
set_routing_layers -clock M6-M7

# Buffer at the centre of the buffers it drives, with their inputs on its own net
proc drive_from_centre {name master_name loads} {
  set x 0
  set y 0
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set driver [place_buffer $name $master_name [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  set net [clock_net_create ${name}_out]
  [$driver findITerm Y] connect $net
  foreach load $loads {
    [$load findITerm A] connect $net
  }
  lappend ::clock_trunk_insts $driver
  lappend ::clock_trunk_nets $net
  lassign [$driver getLocation] driver_x driver_y
  utl::info FLW 503 [format "%s at (%.1f, %.1f) drives %d buffers" $name [expr {$driver_x / double([[ord::get_db_block] getDbUnitsPerMicron])}] \
    [expr {$driver_y / double([[ord::get_db_block] getDbUnitsPerMicron])}] [llength $loads]]
  return $driver
}

# Taps at the centre of their regions' registers
# The macros are left out of the centre: they hang on the region's tree later, from the strong net nearest to
# them, while the tap sits where most of its load is.
set ::clock_trunk_insts {}
set ::clock_trunk_nets {}
set ::clock_tap_nets {}
set ::macro_tap_nets [dict create]
set taps_of_hub [dict create]
set index 0
foreach entry $::clock_regions {
  lassign $entry hub region
  set registers {}
  foreach sink $region {
    if {![is_macro_sink [lindex $sink 0]]} {
      lappend registers $sink
    }
  }
  set tap [place_buffer clock_tap_$index BUFx12f_ASAP7_75t_L {*}[sink_centre $registers]]
  set tap_net [clock_net_create clock_region_$index]
  [$tap findITerm Y] connect $tap_net
  foreach sink $region {
    set iterm [lindex $sink 0]
    if {[is_macro_sink $iterm]} {
      dict set ::macro_tap_nets $iterm $tap_net
      continue
    }
    $iterm disconnect
    $iterm connect $tap_net
  }
  dict lappend taps_of_hub $hub $tap
  lappend ::clock_trunk_insts $tap
  lappend ::clock_tap_nets $tap_net
  incr index
}

# Hubs among their taps
set hubs {}
dict for {hub taps} $taps_of_hub {
  lappend hubs [drive_from_centre clock_hub_$hub BUFx24_ASAP7_75t_L $taps]
}

# Root among the hubs
# At the pin, the root drove up to 150 um of M6 to the east hub and left 76 ps at its input. Placed among the hubs,
# it splits that way in two: the pin's own net brings the clock in, and the root drives at most 65 um.
set root [drive_from_centre clock_root BUFx24_ASAP7_75t_L $hubs]
[$root findITerm A] connect $clock_net

# The trunk stays as placed, or the tree builder and the repairs would buffer it again.
foreach inst $::clock_trunk_insts {
  $inst setDoNotTouch 1
}
foreach net $::clock_trunk_nets {
  $net setDoNotTouch 1
}
