# Instances with their places and pin nets, for the repair-cell analysis
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUTPUT) w]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "o" : "i"}]
    lappend pins "[[$iterm getMTerm] getName]=$direction=[$net getName]"
  }
  puts $out [join [list [$inst getName] [$master getName] [format %.2f $x] [format %.2f $y] {*}$pins] "\t"]
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "o" : "i"}]
  puts $out [join [list PORT:[$bterm getName] PORT [format %.2f $x] [format %.2f $y] "PAD=$direction=[$net getName]"] "\t"]
}
close $out
