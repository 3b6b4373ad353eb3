# Drawing of the clk tree over the outline of the core and the macros, written for ImageMagick (MVG)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source [file join [file dirname [info script]] picture_labels.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Net that a cell passes the clock on to
# A cell with one input (buffer or inverter) passes it whatever its output net is marked, because nets that the
# layout's own scripts create can be left as signal nets. So does a clock gate (the kit's ICG cells): a macro's
# gate drives a net that synthesis made.
proc tree_output {inst} {
  set inputs 0
  set gate [string match ICG* [[$inst getMaster] getName]]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      incr inputs
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ($inputs == 1 || $gate || [$net getSigType] eq "CLOCK")} {
      return $net
    }
  }
  return ""
}

# Tree below the clk port
# Registers and macros end the trace, since a register's output is never a clock net. A cell that takes the tree
# on a clock pin of its master is a clock gate.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  utl::error FLW 804 "no net on the clk port"
}
set depth [dict create]
set parent [dict create]
set net_driver [dict create]
set gates [dict create]
set registers [dict create]
set macros [dict create]
set order {}
set pending [list [$clock_port getNet] ""]
while {[llength $pending]} {
  set pending [lassign $pending net driver]
  dict set net_driver $net $driver
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend macros $driver $inst
      continue
    }
    set output [tree_output $inst]
    if {$output eq ""} {
      dict lappend registers $driver $inst
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      dict set gates $inst 1
    }
    dict set parent $inst $driver
    dict set depth $inst [expr {$driver eq "" ? 1 : [dict get $depth $driver] + 1}]
    lappend order $inst
    lappend pending $output $inst
  }
}

# Sinks below each cell, leaves first
set has_register [dict create]
set has_macro [dict create]
foreach inst [lreverse $order] {
  if {[dict exists $registers $inst]} {
    dict set has_register $inst 1
  }
  if {[dict exists $macros $inst]} {
    dict set has_macro $inst 1
  }
  set driver [dict get $parent $inst]
  foreach kind {has_register has_macro} {
    if {[dict exists [set $kind] $inst] && $driver ne ""} {
      dict set $kind $driver 1
    }
  }
}

# Levels
# The trunk is three buffers deep, as the clock-tree scripts place it: the root at the pin, the hubs, and a tap for
# each region. Below the taps, a buffer with nothing but macros below it is a macro branch, or a macro leaf where
# it drives the clock pins, and of the others those that drive register clock pins are leaf buffers, the rest tree
# buffers.
set level [dict create]
foreach inst $order {
  if {[dict exists $gates $inst]} {
    dict set level $inst gate
  } elseif {[dict get $depth $inst] <= 3} {
    dict set level $inst [lindex {root hub tap} [expr {[dict get $depth $inst] - 1}]]
  } elseif {[dict exists $has_macro $inst] && ![dict exists $has_register $inst]} {
    dict set level $inst [expr {[dict exists $macros $inst] ? "macro_leaf" : "macro_branch"}]
  } elseif {[dict exists $registers $inst]} {
    dict set level $inst leaf
  } else {
    dict set level $inst tree
  }
}

# Colour, net width and marker radius in pixels of each level, drawn in this order
set styles {
  leaf         {#2a3f9c 0.7 2.0 "leaf buffers"}
  tree         {#7050c4 1.0 2.8 "tree buffers"}
  gate         {#00d8ff 1.8 3.6 "clock gates"}
  macro_leaf   {#b8ffb8 2.6 5.8 "macro leaf buffers"}
  macro_branch {#30e030 3.2 5.8 "macro branch buffers"}
  tap          {#ffe000 4.0 7.8 "taps"}
  hub          {#ff40ff 5.2 9.0 "hubs"}
  root         {#ff3030 5.2 10.4 "root buffer"}
}
set count [dict create]
dict for {inst name} $level {
  dict incr count $name
}
foreach name {root hub tap} {
  if {![dict exists $count $name]} {
    utl::error FLW 805 "no $name found below clk"
  }
}
set summary {}
foreach name {root hub tap macro_branch macro_leaf gate tree leaf} {
  if {![dict exists $count $name]} {
    dict set count $name 0
  }
  lappend summary "[dict get $count $name] [lindex [dict get $styles $name] 3]"
}
utl::info FLW 806 "clk tree: [join $summary {, }]"

# Drawing area: the die with a margin and the legend to the east, at 8 pixels a micron
set die [$block getDieArea]
set margin [expr {4 * $dbu}]
set left [expr {[$die xMin] - $margin}]
set top [expr {[$die yMax] + $margin}]
set legend_x [expr {[$die xMax] + 2 * $margin}]
set right [expr {[$die xMax] + 80 * $dbu}]
set scale [expr {8.0 / $dbu}]
set width [expr {round(($right - $left) * $scale)}]
set height [expr {round(($top - [$die yMin] + $margin) * $scale)}]

proc point {x y} {
  format "%.1f,%.1f" [expr {($x - $::left) * $::scale}] [expr {($::top - $y) * $::scale}]
}

proc centre {box} {
  point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# White text with a black rim
proc text_line {drawing x y anchor size text} {
  puts $drawing "font-size $size"
  puts $drawing "text-anchor $anchor"
  puts $drawing "stroke black"
  puts $drawing "stroke-width 4"
  puts $drawing "fill white"
  puts $drawing "text $x,$y '$text'"
  puts $drawing "stroke none"
  puts $drawing "text $x,$y '$text'"
}

set drawing [open $::env(DRAWING) w]
puts $drawing "viewbox 0 0 $width $height"
puts $drawing "font DejaVu-Sans"
puts $drawing "fill black"
puts $drawing "rectangle 0,0 $width,$height"

# Die, core and macros, faint
puts $drawing "fill none"
puts $drawing "stroke #505050"
puts $drawing "stroke-width 1"
foreach box [list $die [$block getCoreArea]] {
  puts $drawing "rectangle [point [$box xMin] [$box yMax]] [point [$box xMax] [$box yMin]]"
}
puts $drawing "fill #161616"
puts $drawing "stroke #686868"
set macro_tables [macro_tables]
foreach {inst table} $macro_tables {
  set box [$inst getBBox]
  puts $drawing "rectangle [point [$box xMin] [$box yMax]] [point [$box xMax] [$box yMin]]"
}

# Nets, the routed wires where there are any and otherwise lines from the driver to each load
# Each level's nets go with the level of their driver, the port's net with the root. Thin nets are drawn without
# smoothing, which keeps them visible and the file small.
puts $drawing "fill none"
puts $drawing "stroke-linecap square"
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
foreach {name style} $styles {
  lassign $style color net_width
  puts $drawing "stroke $color"
  puts $drawing "stroke-width $net_width"
  puts $drawing "stroke-antialias [expr {$net_width >= 1.5}]"
  dict for {net driver} $net_driver {
    if {($driver eq "" ? "root" : [dict get $level $driver]) ne $name} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      set source [expr {$driver eq "" ? [centre [$clock_port getBBox]] : [centre [$driver getBBox]]}]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          puts $drawing "line $source [centre [[$iterm getInst] getBBox]]"
        }
      }
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $wire_path]} {
      while {[$paths getNextShape $wire_shape]} {
        set shape [$wire_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if {$x1 - $x0 >= $y1 - $y0} {
          set y0 [set y1 [expr {($y0 + $y1) / 2}]]
        } else {
          set x0 [set x1 [expr {($x0 + $x1) / 2}]]
        }
        puts $drawing "line [point $x0 $y0] [point $x1 $y1]"
      }
    }
  }
}

# Cells
puts $drawing "stroke none"
foreach {name style} $styles {
  lassign $style color net_width radius
  puts $drawing "fill $color"
  dict for {inst inst_level} $level {
    if {$inst_level eq $name} {
      lassign [split [centre [$inst getBBox]] ,] x y
      puts $drawing [format "circle %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + $radius}] $y]
    }
  }
}

# Macro labels
foreach {inst table} $macro_tables {
  lassign [split [centre [$inst getBBox]] ,] x y
  text_line $drawing $x [expr {$y + 12}] middle 34 $table
}

# Legend
set row 0
foreach name {root hub tap macro_branch macro_leaf gate tree leaf} {
  lassign [dict get $styles $name] color net_width radius text
  lassign [split [point $legend_x [expr {[$die yMax] - (6 + 7 * $row) * $dbu}]] ,] x y
  puts $drawing "stroke $color"
  puts $drawing "stroke-width [expr {max($net_width, 1.0)}]"
  puts $drawing [format "line %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + 50}] $y]
  puts $drawing "stroke none"
  puts $drawing "fill $color"
  puts $drawing [format "circle %.1f,%.1f %.1f,%.1f" [expr {$x + 25}] $y [expr {$x + 25 + max($radius, 4.0)}] $y]
  text_line $drawing [expr {$x + 65}] [expr {$y + 9}] start 26 "$text ([dict get $count $name])"
  incr row
}
close $drawing
