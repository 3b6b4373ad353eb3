# Metal-only ECO route: the patch list's nets on M2 to M5, every other net held as special wiring

# Technology, cells, macros and the patched layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
set block [ord::get_db_block]

# Nets of the patch list
set touched {}
set patch [open $::env(ECO_PATCH_LIST)]
foreach line [split [read $patch] "\n"] {
  set words [regexp -inline -all {\S+} [lindex [split $line "#"] 0]]
  if {[llength $words] == 4 && [lsearch -exact $touched [lindex $words 0]] < 0} {
    lappend touched [lindex $words 0]
  }
}
close $patch
foreach name $touched {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 541 "net $name of the patch list is not in the layout"
  }
}

# Hold every other net
# Each net's wires and vias are copied as special boxes, which the router takes as fixed shapes, and its own wire
# is detached for the route: the router's final check reads a special net's wire as well, and saw every via
# twice. A box is given a shape type, since one without is taken as a path and lengthened by half its width.
proc hold_box {swire layer x1 y1 x2 y2} {
  set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
  set direction [expr {$horizontal ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
  if {($horizontal ? $y2 - $y1 : $x2 - $x1) % 2 == 0} {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $direction
    return
  }
  # A box is read as a path on its centre line, which an odd width (a 24 x 13 patch on M4, say) puts off the
  # grid. Such a box is laid as two boxes one unit narrower, which cover the same rectangle.
  if {$horizontal} {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$y2 - 1}] STRIPE $direction
    odb::dbSBox_create $swire $layer $x1 [expr {$y1 + 1}] $x2 $y2 STRIPE $direction
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 STRIPE $direction
    odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 STRIPE $direction
  }
}

set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        hold_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
    $wire detach
  }
  $net setSpecial
  lappend held $net $wire
}
utl::info FLW 542 "[expr {[llength $held] / 2}] nets held as special wiring, [llength $touched] to route: $touched"

# Signal layers M2 to M5 and the V4 blockage over the macros
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M5
set ::env(MIN_CLK_ROUTING_LAYER) M2
source [file join [file dirname [info script]] global_route.tcl]

# Route
global_route -verbose
file delete $::env(ECO_DRC_REPORT)
detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

# Violations on the routed nets
# The router's last check covers the whole layout and also lists faults of the release itself, such as an M4
# spacing between two abutting macros. Only a violation that names a routed net stops the ECO.
set violations {}
if {[file exists $::env(ECO_DRC_REPORT)]} {
  set report [open $::env(ECO_DRC_REPORT)]
  set violations [regexp -all -inline {violation type: [^\n]*\n\s*srcs:[^\n]*} [read $report]]
  close $report
}
set ours 0
foreach violation $violations {
  foreach name $touched {
    if {[string first " net:$name " "[lindex [split $violation "\n"] 1] "] >= 0} {
      incr ours
      break
    }
  }
}
utl::info FLW 544 "[llength $violations] violations in the router's report, $ours on the routed nets"
if {$ours > 0} {
  utl::error FLW 543 "$ours violations on the routed nets, see $::env(ECO_DRC_REPORT)"
}

# Held nets back to their own wires, blockages off
foreach {net wire} $held {
  $net destroySWires
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
}
set v4_layer [[ord::get_db_tech] findLayer V4]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $v4_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_def $::env(ECO_ROUTED_DEF)
