# Clock drivers sized for the transition limit on placement estimates
# The limit at SS is 60 ps. Routed wires read up to about 13 ps slower than the estimates, so every clock pin
# is brought to 45 ps here, and the closing ECO handles what the routed wires still show.

set block [ord::get_db_block]
set slew_target 45

# A buffer at its largest size gets a twin beside the far half of its loads
proc split_net {net driver} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set driver_position [list 0 {*}[$driver getLocation]]
  set half [expr {[llength $loads] / 2}]
  set far [lrange $loads $half end]
  if {abs([lindex $loads 0 $axis] - [lindex $driver_position $axis]) > abs([lindex $loads end $axis] - [lindex $driver_position $axis])} {
    set far [lrange $loads 0 [expr {$half - 1}]]
  }
  set name clock_twin_[incr ::clock_twins]
  set x 0
  set y 0
  foreach load $far {
    incr x [lindex $load 1]
    incr y [lindex $load 2]
  }
  set twin [place_buffer $name [[$driver getMaster] getName] [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]]
  set twin_net [clock_net_create ${name}_out]
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach load $far {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $twin_net
  }
  utl::info FLW 516 "[$net getName]: [llength $far] of [llength $loads] loads moved to $name"
  return $twin_net
}

set ::clock_twins 0
for {set round 0} {$round < 6} {incr round} {
  set clock_nets [concat [dict keys [clock_nets_below clk]] [dict keys [clock_nets_below cfg_clk]]]
  estimate_parasitics -placement
  set upsized 0
  set left 0
  foreach net $clock_nets {
    set driver [driver_inst $net]
    if {$driver eq "" || [net_slew $net] <= $slew_target} {
      continue
    }
    set next [next_size $driver]
    if {$next ne ""} {
      swap_master $driver $next
      incr upsized
    } elseif {[is_clock_buffer $driver] && [llength [load_insts $net]] > 1 && ![$net isDoNotTouch] \
                && ![[[$driver findITerm A] getNet] isDoNotTouch]} {
      split_net $net $driver
      incr upsized
    } else {
      utl::warn FLW 517 [format "%s: %.1f ps, and its driver %s is at its largest size" [$net getName] [net_slew $net] [$driver getName]]
      incr left
    }
  }
  utl::info FLW 515 "clock transition round $round: $upsized drivers upsized or split, $left at their largest size"
  if {$upsized == 0} {
    break
  }
}
