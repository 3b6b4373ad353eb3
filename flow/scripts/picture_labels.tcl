# Table names of the SRAM macros, for the layout pictures

# Each macro with its table, which its hierarchical name gives (u_dt1, u_dt2, u_dt3, u_filter)
proc macro_tables {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {![regexp {(?:^|\.)u_(dt[1-3]|filter)\.} [$inst getName] -> table]} {
      utl::error FLW 801 "macro [$inst getName] belongs to no table"
    }
    lappend macros $inst [string map {dt DT} $table]
  }
  if {[llength $macros] == 0} {
    utl::error FLW 802 "no SRAM macro in the design"
  }
  set count [dict create]
  foreach {inst table} $macros {
    dict incr count $table
  }
  utl::info FLW 803 "macros by table: [lsort -stride 2 $count]"
  return $macros
}

# Labels in the GUI, white on a rim of eight black copies, which reads on the light macros and on the wires alike
proc label_macros {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {inst table} [macro_tables] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach dx {-0.2 0 0.2} {
      foreach dy {-0.2 0 0.2} {
        add_label -position [list [expr {$x + $dx}] [expr {$y + $dy}]] -color black -size 28 $table
      }
    }
    add_label -position [list $x $y] -color white -size 28 $table
  }
}

# Spare clusters, highlighted so that they show against the logic
proc highlight_spares {} {
  set spares [select -type Inst -name spare_* -highlight 1]
  if {$spares == 0} {
    utl::error FLW 804 "no spare cell in the design"
  }
  utl::info FLW 805 "$spares spare cells highlighted"
}
