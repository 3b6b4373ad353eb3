# Procedures shared by the clock-tree steps and the closing ECO

# Buffer sizes, smallest first
set ::clock_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set ::clock_gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_clock_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc is_clock_sink {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [string match SDF* [$master getName]] || [string match DFF* [$master getName]]}
}

# A macro gate clocks nothing but macro pins. The tree takes its clock pin for the macro's.
proc is_macro_gate {inst} {
  if {![is_clock_gate $inst]} {
    return 0
  }
  set loads [load_insts [clock_output $inst]]
  foreach load $loads {
    if {![[$load getMaster] isBlock]} {
      return 0
    }
  }
  expr {[llength $loads] > 0}
}

proc is_macro_sink {iterm} {
  set inst [$iterm getInst]
  expr {[[$inst getMaster] isBlock] || [is_macro_gate $inst]}
}

# The macro clock pin behind a macro sink, through the gate and any buffers after it
proc macro_clock_pin {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return $iterm
  }
  foreach load [[clock_output $inst] getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      return [macro_clock_pin $load]
    }
  }
  return ""
}

proc macro_clock_pin_name {iterm} {
  set pin [macro_clock_pin $iterm]
  return [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

proc load_insts {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_output {inst} {
  [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]] getNet
}

# Clock nets below a port, through buffers and clock gates, each with its level (the port's net is level 0)
proc clock_nets_below {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net level]
    lappend nets $net $level
    foreach inst [load_insts $net] {
      if {[is_clock_buffer $inst] || [is_clock_gate $inst]} {
        lappend pending [clock_output $inst] [expr {$level + 1}]
      }
    }
  }
  return $nets
}

# A leaf net drives register or macro clock pins
proc is_leaf_net {net} {
  foreach inst [load_insts $net] {
    if {[is_clock_sink $inst]} {
      return 1
    }
  }
  return 0
}

proc place_buffer {name master_name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net_create {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A master swap that dont_touch would refuse
proc swap_master {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
}

# Next larger buffer or clock gate of the same flavour, or "" at the largest
proc next_size {inst} {
  regexp {^([A-Z]+x\w+?)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix
  set sizes [expr {[string match ICG* $size] ? $::clock_gate_sizes : $::clock_buffer_sizes}]
  set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
  if {$next eq ""} {
    return ""
  }
  return [[ord::get_db] findMaster ${next}_$suffix]
}

# Worst transition on the pins of a net
proc net_slew {net} {
  set slew 0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $slew
}

# Weighted centre of sinks, each {iterm x y weight}
proc sink_centre {sinks} {
  set x 0.0
  set y 0.0
  set total 0
  foreach sink $sinks {
    lassign $sink iterm sink_x sink_y weight
    set x [expr {$x + $sink_x * $weight}]
    set y [expr {$y + $sink_y * $weight}]
    incr total $weight
  }
  return [list [expr {round($x / $total)}] [expr {round($y / $total)}]]
}

# Sinks cut in halves of equal weight across the longer side of their box, depth times over
proc split_sinks {sinks depth} {
  if {$depth == 0} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set total [tcl::mathop::+ {*}[lmap sink $sorted {lindex $sink 3}]]
  set sum 0
  set cut 0
  foreach sink $sorted {
    incr sum [lindex $sink 3]
    incr cut
    if {2 * $sum >= $total} {
      break
    }
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] [expr {$depth - 1}]] \
    [split_sinks [lrange $sorted $cut end] [expr {$depth - 1}]]]
}
