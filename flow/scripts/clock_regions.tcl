# Clock regions of clk

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Macros off clk
# The tree builder would give the macros a tree of their own, clocked well before the registers. Their clock pins
# leave the net here, count as sinks of a region, and join that region's tree once it is built.
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[is_macro_sink $iterm]} {
    lappend ::macro_clock_pins $iterm
    $iterm disconnect
  }
}
utl::info FLW 501 "[llength $::macro_clock_pins] macro clock pins taken off clk"

# Sinks with their weights
# A clock gate counts for the registers behind it. A macro counts for a quarter of its connected signal pins.
# That pulls the cuts in the east out to the macros, so each macro falls in a region with the logic around it,
# while the region keeps enough registers for a tree as deep as the others.
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set weight 1
  if {[is_clock_gate $inst]} {
    set weight [llength [load_insts [clock_output $inst]]]
  }
  lassign [$inst getLocation] x y
  lappend sinks [list $iterm $x $y $weight]
}
foreach iterm $::macro_clock_pins {
  set macro [[macro_clock_pin $iterm] getInst]
  set signals 0
  foreach pin [$macro getITerms] {
    if {[$pin getNet] ne "NULL" && [$pin getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  set clock_pins [llength [lsearch -all [lmap pin $::macro_clock_pins {[macro_clock_pin $pin] getInst}] $macro]]
  set weight [expr {$signals / $clock_pins / 4}]
  lassign [$iterm getAvgXY] found x y
  lappend sinks [list $iterm $x $y $weight]
}

# Four hubs of four regions each
# Each cut halves the weight across the longer side of the box, so the regions follow the floorplan's density.
set ::clock_regions {}
set hub 0
foreach hub_sinks [split_sinks $sinks 2] {
  foreach region [split_sinks $hub_sinks 2] {
    lappend ::clock_regions [list $hub $region]
  }
  incr hub
}

set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $::clock_regions {
  lassign $entry hub region
  lassign [sink_centre $region] x y
  set weight [tcl::mathop::+ {*}[lmap sink $region {lindex $sink 3}]]
  set macros [llength [lsearch -all -inline -exact [lmap sink $region {is_macro_sink [lindex $sink 0]}] 1]]
  utl::info FLW 502 [format "region %d of hub %d, centre (%.1f, %.1f): %d sinks, weight %d, %d macro pins" \
    $index $hub [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $region] $weight $macros]
  incr index
}
