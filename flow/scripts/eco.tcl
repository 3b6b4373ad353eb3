# Closing ECO on the routed design: clock drivers where the routed wires give a slow edge

# Routed design with its extracted parasitics at both corners
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_procs.tcl]
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Slowest clock nets and the worst slacks
proc report_clock_edges {} {
  set slews {}
  foreach port {clk cfg_clk} {
    foreach {net level} [clock_nets_below $port] {
      lappend slews [list [net_slew $net] [$net getName] $level]
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
    lassign $entry slew name level
    puts [format "clock net %-40s level %d  slew %5.1f ps" $name $level $slew]
  }
  report_worst_slack -max
  report_worst_slack -min
}
report_clock_edges

# Incremental routing from the routed state
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental

# Clock drivers one size up where the routed wires give a slow edge
# The tree was sized on estimated wires against 45 ps. Each driver of a clock net that reads over 55 ps on its
# routed wires is made one size larger, and a driver at its largest size with one far load gets a repeater halfway.
set slew_limit 55
set ::resized {}
set ::rerouted {}

proc repeat_net {net driver slew} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![is_clock_buffer $driver]} {
    utl::warn FLW 530 [format "%s: %.1f ps, and its driver %s is at its largest size" [$net getName] $slew [$driver getName]]
    return
  }
  set load [lindex $loads 0]
  set load_inst [$load getInst]
  lassign [$driver getLocation] driver_x driver_y
  lassign [$load_inst getLocation] load_x load_y
  set name "[$net getName]_repeater"
  set repeater [place_buffer $name BUFx12f_ASAP7_75t_L [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]
  set far_net [clock_net_create "${name}_out"]
  set kept [list [$load_inst isDoNotTouch] [$net isDoNotTouch]]
  $load_inst setDoNotTouch 0
  $net setDoNotTouch 0
  $load disconnect
  $load connect $far_net
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $far_net
  $load_inst setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 1]
  $far_net setDoNotTouch [lindex $kept 1]
  $repeater setDoNotTouch [lindex $kept 0]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $far_net setNonDefaultRule [$net getNonDefaultRule]
  }
  lappend ::resized $repeater
  lappend ::rerouted [$net getName] [$far_net getName]
  utl::info FLW 532 [format "%s: %.1f ps, repeater %s halfway to %s" [$net getName] $slew $name [$load_inst getName]]
}

foreach port {clk cfg_clk} {
  foreach {net level} [clock_nets_below $port] {
    set driver [driver_inst $net]
    set slew [net_slew $net]
    if {$driver eq "" || $slew <= $slew_limit} {
      continue
    }
    set next [next_size $driver]
    if {$next eq ""} {
      repeat_net $net $driver $slew
      continue
    }
    set size [[$driver getMaster] getName]
    swap_master $driver $next
    lappend ::resized $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend ::rerouted [[$iterm getNet] getName]
      }
    }
    utl::info FLW 531 [format "%s: %.1f ps, %s from %s to %s" [$net getName] $slew [$driver getName] $size [$next getName]]
  }
}
utl::info FLW 533 "[llength $::resized] clock drivers resized or repeated"

# Legalize the changed cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::resized $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Reroute the nets of the changed cells
foreach name [lsort -unique $::rerouted] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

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
report_clock_edges
