# Placement and routing of the change on the updated database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] cell_list.tcl]
read_db $::env(RESULTS_DIR)/6_eco_netlist.odb
read_sdc $::env(ECO_START)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells of the start database
set start_cells [dict create]
set file [open $::env(RESULTS_DIR)/cells_start.txt]
while {[gets $file line] >= 0} {
  set fields [split $line " "]
  dict set start_cells [lindex $fields 0] [lrange $fields 1 end]
}
close $file
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
utl::info FLW 610 "[llength $new_cells] new cells"
if {[llength $new_cells] > $::env(ECO_MAX_NEW_CELLS)} {
  utl::error FLW 615 "more new cells than the change can hold, $::env(ECO_MAX_NEW_CELLS)"
}

# Incremental routing from the routed state
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set rerouted {}
proc touch_net {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend ::rerouted [$net getName]
  }
}

# New flops on the clock leaf and scan-enable net of the register that they sit beside
set anchor [find_register $::env(ECO_ANCHOR)]
set clock_leaf [[$anchor findITerm CLK] getNet]
set scan_enable [[$anchor findITerm SE] getNet]
set new_flops {}
foreach inst $new_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend new_flops $inst
  foreach {pin net} [list CLK $clock_leaf SE $scan_enable] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $net} {
      touch_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      touch_net $net
      utl::info FLW 611 "[$inst getName]/$pin to [$net getName]"
    }
  }
}

# Hold buffers of each scan link that a new flop took over go back, in their released places, onto the link into
# that new flop. The netlist update joins the new flop straight to its predecessor and drops them, which would cost
# the shift-mode hold margin that they were put there for.
set file [open $::env(RESULTS_DIR)/link_buffers.txt]
set entries [lreverse [split [string trim [read $file]] "\n"]]
close $file
set heads [lsort -unique [lmap entry $entries {lindex $entry 6}]]
foreach head_name $heads {
  set head [find_plain $head_name]
  set source [[$head findITerm SI] getNet]
  foreach entry $entries {
    lassign $entry name master x y orient output entry_head
    if {$entry_head ne $head_name || [$block findInst $name] ne "NULL"} {
      continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [$block findNet $output]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $output]
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    touch_net $source
    touch_net $net
    set source $net
    utl::info FLW 612 "$name back on the scan input of [$head getName]"
  }
  set iterm [$head findITerm SI]
  if {[$iterm getNet] ne $source} {
    touch_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $source
  }
}
global_connect

# New flops beside the register that they share a clock leaf with; the other new cells where the update put them,
# near their logic
lassign [$anchor getLocation] anchor_x anchor_y
set targets {}
foreach inst $new_flops {
  lappend targets [list $inst $anchor_x $anchor_y]
}
foreach inst $new_cells {
  if {[lsearch -exact $new_flops $inst] < 0} {
    lappend targets [list $inst {*}[$inst getLocation]]
  }
}
place_on_free_sites $targets

# Buffers where the change gives a slow edge
# The placement estimate reads each net of a new cell against 90 ps, which leaves room under the 110 ps limit for
# the routed wires. A new driver gets a buffer right after it. A start cell's net gets one for its new loads only,
# also beside the driver, so that the new wire hangs on the buffer and the start loads keep their timing: a buffer
# among the far new loads left the long wire on the start driver's net, with 176 ps at the buffer's input.
set slew_limit 90.0
set buffer_master BUFx4_ASAP7_75t_R
estimate_parasitics -placement
set checked {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [lsearch -exact $checked $net] < 0} {
      lappend checked $net
    }
  }
}
set buffers {}
set targets {}
foreach net $checked {
  set driver ""
  set new_loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq "" || [get_property $pin is_clock]} {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
      lappend new_loads $pin
    }
  }
  if {$driver eq "" || $worst <= $slew_limit} {
    continue
  }
  lassign [$driver getLocation] x y
  if {[lsearch -exact $new_cells $driver] >= 0} {
    set buffer [insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_slew -net_name eco_slew]
  } else {
    set buffer [insert_buffer -buffer_cell $buffer_master -load_pins $new_loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_slew -net_name eco_slew]
  }
  set buffer_inst [$block findInst [get_full_name $buffer]]
  lappend buffers $buffer_inst
  lappend targets [list $buffer_inst $x $y]
  utl::info FLW 616 [format "%s: %.1f ps, buffer %s" [$net getName] $worst [get_full_name $buffer]]
}

# Buffers on the free sites nearest their places
if {[llength $buffers]} {
  place_on_free_sites $targets
  lappend new_cells {*}$buffers
}

# Repeaters on the nets that are still slow
# A switch's output runs from the register bank to its table's select, up to 170 um when that is DT3's in the east
# band, which one buffer cannot drive within the limit. Each net driven by a new cell that still reads above 90 ps
# gets a repeater halfway between its driver and the centre of its far loads (beyond 20 um and beyond half the
# farthest one), which the repeater then drives, one round at a time.
set reach [expr {20 * $dbu}]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set repeaters {}
  set targets {}
  set nets {}
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq "" || [get_property $pin is_clock]} {
        continue
      }
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $worst <= $slew_limit || [lsearch -exact $new_cells $driver] < 0} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set loads {}
    set farthest 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] load_x load_y
      set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
      set farthest [expr {max($farthest, $distance)}]
      lappend loads [list $iterm $load_x $load_y $distance]
    }
    set far {}
    set x 0
    set y 0
    foreach load $loads {
      lassign $load iterm load_x load_y distance
      if {$distance > max($reach, $farthest / 2)} {
        lappend far [get_pins [$iterm getName]]
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
    }
    if {[llength $far] == 0} {
      utl::error FLW 625 [format "%s: %.1f ps with every load within 20 um of its driver" [$net getName] $worst]
    }
    set x [expr {($driver_x + $x / [llength $far]) / 2}]
    set y [expr {($driver_y + $y / [llength $far]) / 2}]
    set repeater [insert_buffer -buffer_cell $buffer_master -load_pins $far \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_repeat -net_name eco_repeat]
    set repeater_inst [$block findInst [get_full_name $repeater]]
    lappend repeaters $repeater_inst
    lappend targets [list $repeater_inst $x $y]
    utl::info FLW 624 [format "%s: %.1f ps, repeater %s for %d loads" [$net getName] $worst [get_full_name $repeater] \
      [llength $far]]
  }
  if {[llength $repeaters] == 0} {
    break
  }
  place_on_free_sites $targets
  lappend new_cells {*}$repeaters
  lappend buffers {*}$repeaters
}

# Hold on the scan links into the new flops
# The new flops hang on the configuration clock gate's leaf, which can arrive well after the leaves of the flops
# that now precede them in their chains (about 35 ps at FF on release 1.0's layout), so a short link can miss hold.
# Each scan input below the flow's hold margin on the placement estimate gets a buffer beside its flop, one round at
# a time.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_buffers {}
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set added_now {}
  set targets {}
  foreach inst $new_flops {
    set pin [get_pins [$inst getName]/SI]
    set slack [get_property $pin slack_min]
    if {$slack >= $hold_margin} {
      continue
    }
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_hold -net_name eco_hold]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    lappend added_now $buffer_inst
    lappend targets [list $buffer_inst $x $y]
    utl::info FLW 617 [format "%s/SI: hold slack %.1f ps, buffer %s" [$inst getName] $slack [get_full_name $buffer]]
  }
  if {![llength $added_now]} {
    break
  }
  place_on_free_sites $targets
  lappend hold_buffers {*}$added_now
}
estimate_parasitics -placement
foreach inst $new_flops {
  set slack [get_property [get_pins [$inst getName]/SI] slack_min]
  utl::info FLW 618 [format "%s/SI: hold slack %.1f ps on the placement estimate" [$inst getName] $slack]
  if {$slack < 0} {
    utl::error FLW 619 "hold on the scan input of [$inst getName] still missed after three rounds"
  }
}
lappend new_cells {*}$hold_buffers

# Reroute the nets whose pins changed or moved
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch_net [$iterm getNet]
  }
}
foreach name [lsort -unique $rerouted] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
utl::info FLW 614 "$unrouted nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_cell_list $::env(RESULTS_DIR)/cells_final.txt

# Database, DEF, netlist and parasitics
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
