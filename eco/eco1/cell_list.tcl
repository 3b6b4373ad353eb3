# Every instance with its master, place and status, for comparing layouts by name
proc write_cell_list {path} {
  set file [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $file [format "%s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] $x $y \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  close $file
}

# Flop by its register name, whatever suffix synthesis gave it
proc find_register {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${name}\$*" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 600 "no register $name"
}
