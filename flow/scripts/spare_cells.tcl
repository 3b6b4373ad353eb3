# Spare clusters, placed by the logic
# A fix after the masks are made may only rewire cells that are already there. Each cluster holds the gates that a
# small fix needs and two scan flops, and the clusters follow the placed logic: the core is cut into bins, and
# clusters are chosen one at a time where they reach the most bins of logic not yet reached, until every bin with
# logic has a cluster within the reach. The reach leaves room for the cell's place in its bin, the cluster's own
# width and legalization inside the specification's 20 um.

# The flow sources this inside a procedure, so what the procedures below share is linked to global names.
upvar #0 spare_core core spare_bin bin spare_columns columns spare_rows rows spare_logic logic \
  spare_row_spans row_spans spare_row_height row_height spare_lowest_row lowest_row

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {1 * $dbu}]
set reach_bins 13

# Cluster contents, two rows of cells
# The kit has no 2:1 mux cell, so the mux is an AO22 with the cluster's inverter on the select.
set cluster_rows {
  {flop0 SDFHx1 inv0 INVx2 nand0 NAND2x1 nor0 NOR2x1 aoi AOI21x1 xor XOR2x1 tielo TIELOx1}
  {flop1 SDFHx1 inv1 INVx2 nand1 NAND2x1 nor1 NOR2x1 oai OAI21x1 mux AO22x1 buf BUFx4f tiehi TIEHIx1}
}

# Bins with logic
# Repair later puts buffers at the block's pins and round the macros, where the placed logic may not reach yet, so
# the row place nearest each such pin and the rows within 8 um of a macro count as logic too. A cluster stands only
# where there is a row.
set columns [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
set rows [expr {([$core yMax] - [$core yMin] + $bin - 1) / $bin}]
array unset logic
array unset row_spans
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lowest_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
  if {$lowest_row eq "" || [$box yMin] < $lowest_row} {
    set lowest_row [$box yMin]
  }
}

upvar #0 spare_row_list row_list
set row_list [lsort -integer -unique [array names row_spans]]

proc mark_logic {x y} {
  upvar #0 spare_core core spare_bin bin spare_columns columns spare_rows rows spare_logic logic
  set column [expr {min(max(($x - [$core xMin]) / $bin, 0), $columns - 1)}]
  set row [expr {min(max(($y - [$core yMin]) / $bin, 0), $rows - 1)}]
  set logic($column,$row) 1
}

proc on_row {x y} {
  upvar #0 spare_row_spans row_spans spare_row_height row_height spare_row_list row_list
  set index [lsearch -sorted -integer -bisect $row_list $y]
  if {$index < 0} {
    return 0
  }
  set row_y [lindex $row_list $index]
  if {$y >= $row_y + $row_height} {
    return 0
  }
  foreach span $row_spans($row_y) {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

proc mark_nearest_row {x y} {
  upvar #0 spare_row_spans row_spans
  set best ""
  foreach row_y [array names row_spans] {
    set dy [expr {abs($row_y - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    foreach span $row_spans($row_y) {
      set near_x [expr {min(max($x, [lindex $span 0]), [lindex $span 1] - 1)}]
      set distance [expr {abs($near_x - $x) + $dy}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $near_x $row_y]
      }
    }
  }
  mark_logic [lindex $best 1] [lindex $best 2]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        set pin_box [$iterm getBBox]
        mark_nearest_row [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      }
    }
  } elseif {[$master getType] eq "CORE"} {
    mark_logic [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
foreach bterm [$block getBTerms] {
  set pin_box [$bterm getBBox]
  mark_nearest_row [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
}

# Rows round every macro, where the buffers for its pins and its clock branch end up
set macro_margin [expr {8 * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] - $macro_margin}]} {$x <= [$box xMax] + $macro_margin} {incr x $bin} {
    for {set y [expr {[$box yMin] - $macro_margin}]} {$y <= [$box yMax] + $macro_margin} {incr y $bin} {
      if {[on_row $x $y]} {
        mark_logic $x $y
      }
    }
  }
}

proc kept_out {column row} {
  upvar #0 spare_core core spare_bin bin
  expr {![on_row [expr {[$core xMin] + $column * $bin + $bin / 2}] [expr {[$core yMin] + $row * $bin + $bin / 2}]]}
}

# Greedy cover: each candidate is a bin on a row, and reaches the bins within reach_bins (Manhattan)
array unset gain
array unset covered
for {set column 0} {$column < $columns} {incr column} {
 for {set row 0} {$row < $rows} {incr row} {
  set key $column,$row
  if {[kept_out $column $row]} {
    continue
  }
  set count 0
  for {set dx -$reach_bins} {$dx <= $reach_bins} {incr dx} {
    set span [expr {$reach_bins - abs($dx)}]
    for {set dy -$span} {$dy <= $span} {incr dy} {
      if {[info exists logic([expr {$column + $dx}],[expr {$row + $dy}])]} {
        incr count
      }
    }
  }
  if {$count} {
    set gain($key) $count
  }
 }
}
set uncovered [array size logic]
set centres {}
while {$uncovered > 0} {
  set best ""
  set best_gain 0
  foreach key [lsort [array names gain]] {
    if {$gain($key) > $best_gain} {
      set best $key
      set best_gain $gain($key)
    }
  }
  if {$best_gain == 0} {
    set lost {}
    foreach key [array names logic] {
      if {![info exists covered($key)]} {
        lassign [split $key ,] column row
        lappend lost [format "(%.0f, %.0f)" [expr {($column + 0.5) * $bin / $dbu}] [expr {($row + 0.5) * $bin / $dbu}]]
      }
    }
    utl::warn FLW 604 "$uncovered bins of logic out of reach of any place for a cluster, at [lsort $lost] um in the core"
    break
  }
  lappend centres $best
  lassign [split $best ,] column row
  for {set dx -$reach_bins} {$dx <= $reach_bins} {incr dx} {
    set span [expr {$reach_bins - abs($dx)}]
    for {set dy -$span} {$dy <= $span} {incr dy} {
      set reached "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {![info exists logic($reached)] || [info exists covered($reached)]} {
        continue
      }
      set covered($reached) 1
      incr uncovered -1
      lassign [split $reached ,] reached_column reached_row
      for {set ex -$reach_bins} {$ex <= $reach_bins} {incr ex} {
        set reach_span [expr {$reach_bins - abs($ex)}]
        for {set ey -$reach_span} {$ey <= $reach_span} {incr ey} {
          set candidate "[expr {$reached_column + $ex}],[expr {$reached_row + $ey}]"
          if {[info exists gain($candidate)]} {
            incr gain($candidate) -1
          }
        }
      }
    }
  }
}

# Rows by their lower edge, for the orientation
set site_width 0
array unset row_orient
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
  set site_width [[$row getSite] getWidth]
}
set row_ys [lsort -integer [array names row_orient]]
set highest_row [lindex $row_ys end]

# Clusters, west to east, south to north
# Spare flops sit on clk and on the scan enable tree like every flop, with their functional input tied. The
# gates have every input tied low and no output net, and the placer and repair leave them alone.
set clock_net [[$block findBTerm clk] getNet]
set enable_leaves {}
foreach net [$block getNets] {
  if {[string match scan_enable_tree_0_*_out [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend enable_leaves [list $net {*}[[$iterm getInst] getLocation]]
      }
    }
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]

proc cluster_order {a b} {
  lassign [split $a ,] ax ay
  lassign [split $b ,] bx by
  expr {$ax != $bx ? $ax - $bx : $ay - $by}
}

set spare_flops {}
set spare_area 0
set index 0
foreach centre [lsort -command cluster_order $centres] {
  lassign [split $centre ,] column row
  set name [format spare_c%02d $index]
  set centre_x [expr {[$core xMin] + $column * $bin + $bin / 2}]
  set centre_y [expr {[$core yMin] + $row * $bin + $bin / 2}]
  set y [expr {$lowest_row + max(0, ($centre_y - $lowest_row) / $row_height) * $row_height}]
  set y [expr {min($y, $highest_row - $row_height)}]
  set tie_low ""
  set tied {}
  set untouched {}
  foreach cells $cluster_rows {
    set width 0
    foreach {part cell} $cells {
      incr width [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]
    }
    set x [expr {$centre_x - $width / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    foreach {part cell} $cells {
      set master [$db findMaster ${cell}_ASAP7_75t_R]
      set inst [odb::dbInst_create $block $master ${name}_$part]
      $inst setOrient $row_orient($y)
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      incr x [$master getWidth]
      if {$part eq "tielo"} {
        set tie_low $inst
      } elseif {[string match flop* $part]} {
        lappend spare_flops $inst
        [$inst findITerm CLK] connect $clock_net
        lappend tied [$inst findITerm D]
      } elseif {$part ne "tiehi"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend tied $iterm
          }
        }
      }
      if {![string match flop* $part]} {
        lappend untouched $inst
      }
    }
    incr y $row_height
  }
  set tie_net [odb::dbNet_create $block ${name}_tie_low]
  [$tie_low findITerm L] connect $tie_net
  foreach iterm $tied {
    $iterm connect $tie_net
  }
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  incr index
}
utl::info FLW 601 [format "%d spare clusters, %.1f um2 of spare cells, reach %d um" $index \
  [expr {double($spare_area) / $dbu / $dbu}] [expr {$reach_bins * $bin / $dbu}]]

# Spare flops on the scan enable tree, each on its nearest leaf
foreach flop $spare_flops {
  lassign [$flop getLocation] x y
  set best $scan_enable
  set best_distance ""
  foreach leaf $enable_leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$flop findITerm SE] connect $best
}

# Spare flops into the clk chains
# The chains run in stripes from west to east and are balanced within one flop. The spare flops are dealt to them
# west to east in the counts that keep that balance, each just after its chain's nearest flop. The clock tree step
# stitches every chain again in tree order.
set clk_chains 15

# Load on a net that leads to a port, directly or through one buffer
proc port_link {net port} {
  foreach bterm [$net getBTerms] {
    if {$bterm eq $port} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
        if {$bterm eq $port} {
          return $iterm
        }
      }
    }
  }
  return ""
}

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

# Each chain as its flops, and the load that each flop's scan output drives: the next scan input or the way out
set chains {}
set total 0
array unset successor
for {set index 0} {$index < $clk_chains} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {[scan_load $net] eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set chain {}
  set load [scan_load $net]
  while {$load ne ""} {
    set flop [$load getInst]
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
    set load [scan_load $net]
    set successor($flop) $load
  }
  set way_out [port_link $net [$block findBTerm "scan_out\[$index\]"]]
  if {![llength $chain] || $way_out eq ""} {
    utl::error FLW 605 "chain $index: [llength $chain] flops found, and no way out to scan_out\[$index\]"
  }
  set successor([lindex $chain end]) $way_out
  lappend chains $chain
  incr total [llength $chain]
}
incr total [llength $spare_flops]
set spare_flops [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $spare_flops]
set dealt 0
for {set index 0} {$index < $clk_chains} {incr index} {
  set chain [lindex $chains $index]
  set wanted [expr {$total / $clk_chains + ($index < $total % $clk_chains ? 1 : 0) - [llength $chain]}]
  foreach flop [lrange $spare_flops $dealt [expr {$dealt + $wanted - 1}]] {
    lassign [$flop getLocation] x y
    set nearest ""
    set nearest_distance ""
    foreach member $chain {
      lassign [$member getLocation] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $member
        set nearest_distance $distance
      }
    }
    set link [[$nearest findITerm QN] getNet]
    set next $successor($nearest)
    set output [odb::dbNet_create $block "[$flop getName]__scan_out"]
    [$flop findITerm QN] connect $output
    [$flop findITerm SI] connect $link
    $next disconnect
    $next connect $output
    set successor($nearest) [$flop findITerm SI]
    set successor($flop) $next
    set chain [linsert $chain [expr {[lsearch -exact $chain $nearest] + 1}] $flop]
  }
  incr dealt $wanted
  utl::info FLW 602 "chain $index: [llength $chain] flops with $wanted spare flops"
}
if {$dealt != [llength $spare_flops]} {
  utl::error FLW 603 "$dealt of [llength $spare_flops] spare flops dealt to the chains"
}

# Supplies of the new cells, which the placed-design gate checks before any later stage connects them
global_connect
