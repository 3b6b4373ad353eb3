# Slow-corner session and clock-tree walk for the clock checks

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
  foreach path $::env($name) {
    if {![file readable $path]} {
      fail "$name: cannot read $path"
    }
  }
}

# Inputs, all checked before the long reads
set routed [info exists ::env(SPEF)]
foreach name [concat {LEFS LIBERTY SDC} [expr {$routed ? {NETLIST SPEF} : {DEF RC_SCRIPT}}]] {
  require $name
}

# Cells at SS, then the layout with routed or estimated parasitics
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
if {$routed} {
  read_verilog $::env(NETLIST)
  link_design delta_prefetcher
  read_spef $::env(SPEF)
  set parasitics "extracted, [file tail $::env(SPEF)]"
} else {
  read_def $::env(DEF)
  source $::env(RC_SCRIPT)
  estimate_parasitics -placement
  set parasitics "estimated from placement, [file tail $::env(DEF)]"
}

# The mode's constraints carry the aged derates; the tree is timed as built, and the port budgets follow it
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A full update comes first, because reading a pin's arrival before any update crashes this build of the timer.
report_worst_slack -max -digits 1

# A pin that the cell's Liberty marks as a clock
proc clock_pin {pin} {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set lib_pin [get_lib_pins -quiet "[get_full_name $cell]/[get_property $pin lib_pin_name]"]
  expr {$lib_pin ne "" && [get_property $lib_pin is_clock]}
}

# Clock nets below a port, through buffers, inverters and clock gates, with each sink's clock pin and the number of
# inverters above it taken modulo 2. Every other pin that a clock net reaches fails the walk.
proc clock_network {port} {
  set net [get_nets -quiet $port]
  if {$net eq ""} {
    fail "no net on clock port $port"
  }
  set nets {}
  set sinks {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net inverted
    set pending [lrange $pending 0 end-1]
    lappend nets $net
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
        set below [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} {
            lappend pending [list $next $below]
          }
        }
      } elseif {[clock_pin $pin]} {
        lappend sinks [list $pin $inverted]
      } else {
        fail "clock net [get_full_name $net] reaches [get_full_name $pin] ($master), neither a tree cell nor a clock pin"
      }
    }
  }
  return [list $nets $sinks]
}
