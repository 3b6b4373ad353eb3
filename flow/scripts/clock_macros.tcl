# Macros onto the trees of their own regions

set block [ord::get_db_block]

# Strong ungated nets of a region's tree above its register leaves
proc region_feed_nets {tap_net} {
  set feeds [list $tap_net]
  set pending [list $tap_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach inst [load_insts $net] {
      if {![is_clock_buffer $inst]} {
        continue
      }
      set output [clock_output $inst]
      if {[is_leaf_net $output]} {
        continue
      }
      regexp {^BUFx(\d+)} [[$inst getMaster] getName] -> drive
      if {$drive >= 6} {
        lappend feeds $output
      }
      lappend pending $output
    }
  }
  return $feeds
}

proc move_branch {branch feed} {
  set input [$branch findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $feed
  $branch setLocation {*}[[driver_inst $feed] getLocation]
}

# Median register latency, which the macros are to meet
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latencies [lsort -real [lmap pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock == 1"] {
  get_property $pin arrival_max_rise
}]]
set target [lindex $latencies [expr {[llength $latencies] / 2}]]
utl::info FLW 512 [format "median register clock latency %.1f" $target]

# Branch and leaf buffers
# Each macro is clocked through a branch buffer beside the driver of a strong net of its region's tree, which drives
# the way to the macro on the trunk layers, and a leaf buffer beside the clock pin. Every strong net of the region
# is tried and timed, and the macro keeps the one that brings its clock pin nearest below the median register
# latency, since extra stages can make up a lead but nothing makes up a lag. Each macro already on a net counts
# 20 ps against it, because every branch slows the net's driver, and so does each register clock gate on the net,
# whose registers that slows too.
set macro_pins [dict create]
set region_feeds [dict create]
dict for {iterm tap_net} $::macro_tap_nets {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
  dict set region_feeds $tap_net [region_feed_nets $tap_net]
}
set feed_load [dict create]
set ::macro_branches {}
set index 0
dict for {macro_name pins} $macro_pins {
  set feeds [dict get $region_feeds [dict get $::macro_tap_nets [lindex $pins 0]]]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set branch [place_buffer clock_macro_branch_$index BUFx12f_ASAP7_75t_L $pin_x $pin_y]
  set branch_net [clock_net_create clock_macro_branch_${index}_out]
  [$branch findITerm Y] connect $branch_net
  set leaf [place_buffer clock_macro_$index BUFx12f_ASAP7_75t_L $pin_x $pin_y]
  set leaf_net [clock_net_create clock_macro_${index}_out]
  [$leaf findITerm Y] connect $leaf_net
  if {[is_macro_gate [[lindex $pins 0] getInst]]} {
    # A macro's own clock gate comes between the branch and the leaf, so that it drives one buffer beside it and
    # the leaf drives the way to the macro's pin.
    set macro_pin [macro_clock_pin [lindex $pins 0]]
    [$leaf findITerm A] connect [$macro_pin getNet]
    $macro_pin disconnect
    $macro_pin connect $leaf_net
    [lindex $pins 0] connect $branch_net
  } else {
    [$leaf findITerm A] connect $branch_net
    foreach iterm $pins {
      $iterm connect $leaf_net
    }
  }
  set pin_name [macro_clock_pin_name [lindex $pins 0]]

  set best ""
  set arrivals {}
  foreach feed $feeds {
    move_branch $branch $feed
    estimate_parasitics -placement
    set load [expr {[dict exists $feed_load $feed] ? [dict get $feed_load $feed] : 0}]
    set gates [llength [lsearch -all -inline [lmap inst [load_insts $feed] {is_clock_gate $inst}] 1]]
    incr load $gates
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    lappend arrivals [format %.0f $arrival]
    set cost [expr {($arrival <= $target + 5 ? $target - $arrival : 1000 + $arrival - $target) + 20 * $load}]
    if {$best eq "" || $cost < $best_cost} {
      set best $feed
      set best_cost $cost
    }
  }
  move_branch $branch $best
  dict incr feed_load $best
  utl::info FLW 523 "$pin_name: [llength $feeds] nets of its region tried, arrivals $arrivals"

  lappend ::macro_branches [list $branch $leaf [lindex $pins 0]]
  incr index
}

# Extra stages
# A region's tree may end too early for its macros, so a macro still more than one stage early gets a buffer
# beside its leaf, up to three.
set stages 0
foreach entry $::macro_branches {
  lassign $entry branch leaf pin
  set pin_name [macro_clock_pin_name $pin]
  for {set extra 0} {$extra < 3} {incr extra} {
    estimate_parasitics -placement
    if {[get_property [get_pins $pin_name] arrival_max_rise] >= $target - 20} {
      break
    }
    set stage [place_buffer clock_macro_stage_[incr stages] BUFx12f_ASAP7_75t_L {*}[$leaf getLocation]]
    set stage_net [clock_net_create clock_macro_stage_${stages}_out]
    set leaf_input [$leaf findITerm A]
    [$stage findITerm A] connect [$leaf_input getNet]
    $leaf_input disconnect
    $leaf_input connect $stage_net
    [$stage findITerm Y] connect $stage_net
    $stage setDoNotTouch 1
  }
}

estimate_parasitics -placement
foreach entry $::macro_branches {
  lassign $entry branch leaf pin
  $branch setDoNotTouch 1
  $leaf setDoNotTouch 1
  set pin_name [macro_clock_pin_name $pin]
  utl::info FLW 513 [format "%s clocked at %.1f from %s" $pin_name [get_property [get_pins $pin_name] arrival_max_rise] \
    [[[$branch findITerm A] getNet] getName]]
}
global_connect
