# Region anchors for the main global placement
# A region would act as a fence for every other cell, and the comparators, read muxes and compares carry no module
# name after synthesis, so fencing the named cells would cut them off from their logic (run r02). Instead the named
# cells of each module are drawn into their region of the specification's table, in proportion to their first
# placement, and held there while the rest is placed. region_release.tcl frees them before repair and legalization.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin [expr {2 * $dbu}]

# Table macros and the band between their rows
set east_edge [$core xMax]
set band_bottom [$core yMin]
set band_top [$core yMax]
set dt1_left [$core xMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  switch [$master getName] {
    fakeram_256x64 {
      set east_edge [expr {min($east_edge, $x)}]
      if {$y == [$core yMin]} {
        set band_bottom [expr {max($band_bottom, $y + [$master getHeight])}]
      } else {
        set band_top [expr {min($band_top, $y)}]
      }
    }
    fakeram7_64x21 {
      set dt1_left [expr {min($dt1_left, $x)}]
    }
  }
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set core_width [expr {double([$core xMax] - [$core xMin])}]
set core_height [expr {double([$core yMax] - [$core yMin])}]

# Boxes: x and y ranges that each region's cells are drawn into
set boxes [dict create \
  west [list [$core xMin] [expr {$middle - $margin}] [$core yMin] [$core yMax]] \
  centre [list [expr {$middle + $margin}] [expr {$east_edge - $margin}] [$core yMin] [$core yMax]] \
  east [list [expr {$east_edge + $margin}] [expr {$dt1_left - $margin}] \
          [expr {$band_bottom + $margin}] [expr {$band_top - $margin}]]]

# Modules by region, first match wins
set patterns {
  {*u_history.*} west
  {u_core.u_offset.*} west
  {u_training.*} west
  {u_registers.*} west
  {u_register_port.*} west
  {u_core.u_tables.u_dt3.*} east
  {u_core.u_tables.*} centre
  {u_core.u_chain.*} centre
  {u_core.s2_*} centre
  {u_core.s3_*} centre
  {u_filter.*} centre
  {u_throttle.*} centre
  {u_sweep.*} centre
  {u_issue.*} centre
}

set anchored [dict create west 0 centre 0 east 0]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  set name [$inst getName]
  set region ""
  foreach {pattern candidate} $patterns {
    if {[string match $pattern $name]} {
      set region $candidate
      break
    }
  }
  if {$region eq ""} {
    continue
  }
  lassign [dict get $boxes $region] left right bottom top
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set x [expr {$left + round(($x - [$core xMin]) / $core_width * ($right - $left - $width))}]
  if {$region eq "east"} {
    set y [expr {$bottom + round(($y - [$core yMin]) / $core_height * ($top - $bottom - [[$inst getMaster] getHeight]))}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict incr anchored $region
}
dict for {region count} $anchored {
  if {$count == 0} {
    utl::error FLW 401 "no named cell anchored in the $region region"
  }
  utl::info FLW 402 "$count named cells anchored in the $region region"
}
