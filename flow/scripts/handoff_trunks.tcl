# Clock-trunk report, sourced by handoff_timing.tcl in the slow-corner session

set trunks $::env(TRUNKS)
set run [expr {[info exists ::env(RUN)] && $::env(RUN) ne "" ? "Run $::env(RUN)" : "Routed block"}]
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set trunk_layers {M6 M7}

# Routed length of a net on each layer, in um, from the centre lines of its wire paths
proc wire_by_layer {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "net $name is not in the database"
  }
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set dbu [$block getDbUnitsPerMicron]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                  $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set layer [[$decoder getLayer] getName]
      lassign [$decoder getPoint] x y
      if {[llength $last] && [lindex $last 0] eq $layer} {
        set length [expr {(abs($x - [lindex $last 1]) + abs($y - [lindex $last 2])) / double($dbu)}]
        add_to lengths $layer $length
      }
      set last [list $layer $x $y]
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA] && [llength $last]} {
      lset last 0 [[$decoder getLayer] getName]
    }
  }
  return $lengths
}

# Sums in a dict, and a dict's sum over some keys, with absent keys as zero
proc add_to {name key value} {
  upvar 1 $name sums
  dict set sums $key [expr {[value_of $sums $key] + $value}]
}

proc value_of {sums key} {
  expr {[dict exists $sums $key] ? [dict get $sums $key] : 0}
}

proc sum_of {sums keys} {
  tcl::mathop::+ 0 {*}[lmap key $keys {value_of $sums $key}]
}

proc describe {pin} {
  set cell [get_cells -of_objects $pin]
  return "[get_full_name $pin] ([get_property $cell ref_name])"
}

proc emit_trunks {args} {
  set stream [open $::trunks a]
  puts $stream [join $args "\n"]
  close $stream
}
close [open $trunks w]

# Nets above the last buffer level: every clk net with a buffer, inverter or clock gate among its loads
lassign [clock_tree clk] nets sinks others
set rows {}
set total {}
set sink_count 0
foreach entry $nets {
  lassign $entry net level
  set tree_loads {}
  set net_sinks 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
      lappend tree_loads [describe $pin]
    } else {
      incr net_sinks
    }
  }
  incr sink_count $net_sinks
  if {![llength $tree_loads]} {
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set driver [expr {[llength $drivers] ? [describe [lindex $drivers 0]] : "port clk"}]
  set lengths [wire_by_layer [get_full_name $net]]
  foreach layer [dict keys $lengths] {
    if {$layer ni $signal_layers} {
      fail "clock net [get_full_name $net] has wire on $layer, above the signal layers"
    }
  }
  set length [tcl::mathop::+ 0 {*}[dict values $lengths]]
  set high [sum_of $lengths $trunk_layers]
  dict for {layer value} $lengths {
    add_to total $layer $value
  }
  lappend rows [list $level [get_full_name $net] $driver $tree_loads $net_sinks $lengths $length $high]
}
if {![llength $rows]} {
  fail "clk has no net above its last buffer level"
}
set length [tcl::mathop::+ 0 {*}[dict values $total]]
if {$length == 0} {
  fail "the clk trunk nets carry no routed wire"
}
set high [sum_of $total $trunk_layers]
set share [expr {100.0 * $high / $length}]

emit_trunks "Clock trunks of clk: nets above the last buffer level" \
  "$run: [string map [list $root/ {}] $::env(DEF)]" "" \
  [format "%d clk nets, %d of them above the last buffer level; %d register, clock-gate and macro clock pins" \
    [llength $nets] [llength $rows] [expr {[llength $sinks]}]] \
  [format "Trunk wire %.1f um, %.2f%% on %s" $length $share [join $trunk_layers " and "]] ""

# By level
set nets_by_level {}
set wire_by_level {}
set high_by_level {}
foreach entry $rows {
  lassign $entry level net driver tree_loads net_sinks lengths net_length net_high
  add_to nets_by_level $level 1
  add_to wire_by_level $level $net_length
  add_to high_by_level $level $net_high
}
set row "%-5s %6s %10s %8s"
emit_trunks [format $row Level Nets "Wire um" "M6+M7"]
foreach level [lsort -integer [dict keys $nets_by_level]] {
  set wire [dict get $wire_by_level $level]
  emit_trunks [format $row $level [dict get $nets_by_level $level] [format %.1f $wire] \
    [expr {$wire > 0 ? [format %.1f%% [expr {100.0 * [dict get $high_by_level $level] / $wire}]] : "no wire"}]]
}
emit_trunks ""

# Per net
set row "%-5s %-34s %8s %8s %8s %8s %8s %8s %8s %9s %7s"
emit_trunks [format $row Level Net {*}$signal_layers "Total um" "M6+M7"]
foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $rows]] {
  lassign $entry level net driver tree_loads net_sinks lengths net_length net_high
  set values [lmap layer $signal_layers {format %.1f [value_of $lengths $layer]}]
  set net_share [expr {$net_length > 0 ? [format %.1f%% [expr {100.0 * $net_high / $net_length}]] : "no wire"}]
  emit_trunks [format $row $level $net {*}$values [format %.1f $net_length] $net_share]
}
set values [lmap layer $signal_layers {format %.1f [value_of $total $layer]}]
emit_trunks [format $row "" "All trunk nets" {*}$values [format %.1f $length] [format %.2f%% $share]] ""

emit_trunks "Drivers and loads"
foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $rows]] {
  lassign $entry level net driver tree_loads net_sinks
  emit_trunks "  $net (level $level)" "    driver: $driver"
  foreach load $tree_loads {
    emit_trunks "    load: $load"
  }
  if {$net_sinks} {
    emit_trunks "    load: $net_sinks register, clock-gate or macro clock pins (a mixed net)"
  }
}
if {[llength $others]} {
  emit_trunks "" "Clock-net loads that are neither tree cells nor clock pins"
  foreach pin $others {
    emit_trunks "  [describe $pin]"
  }
}

# Transition at every clock-net load pin at this corner
set slews {}
foreach port {clk cfg_clk} {
  lassign [clock_tree $port] port_nets
  foreach entry $port_nets {
    foreach pin [get_pins -quiet -of_objects [lindex $entry 0] -filter "direction == input"] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      lappend slews [list $slew $port [describe $pin]]
    }
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
emit_trunks "" [format "Transition at every clock-net load pin at %s, worst first (%d pins, worst %.1f ps)" \
  $::env(KIT_CORNER) [llength $slews] [lindex $slews 0 0]]
foreach entry $slews {
  emit_trunks [format "  %6.1f ps  %-7s %s" {*}$entry]
}
puts "clock trunks in $trunks: [format %.2f $share]% of [format %.1f $length] um on M6 and M7"
