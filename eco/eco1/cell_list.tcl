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

# Instance by its name without escapes, as the scan netlist's list of links gives it
proc find_plain {name} {
  if {![info exists ::plain_names]} {
    set ::plain_names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set ::plain_names [string map {\\ ""} [$inst getName]] $inst
    }
  }
  if {![dict exists $::plain_names $name]} {
    utl::error FLW 602 "no instance $name in the database"
  }
  return [dict get $::plain_names $name]
}

# Buffers and inverters on the scan input of each flop that a new flop now precedes, from that flop back towards its
# released predecessor. The netlist update may drop them when the new flop takes the link. Each line gives the
# buffer's name, master, place, orientation and output net, then the new flop whose scan input it goes back onto.
proc write_link_buffers {links_path path} {
  set block [ord::get_db_block]
  set links [open $links_path]
  set file [open $path w]
  while {[gets $links line] >= 0} {
    lassign [split [string trim $line] " "] head anchor
    set anchor_inst [find_plain $anchor]
    set net [[$anchor_inst findITerm SI] getNet]
    while 1 {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      lassign [$driver getLocation] x y
      puts $file [list [$driver getName] [[$driver getMaster] getName] $x $y [$driver getOrient] [$net getName] $head]
      set net [[$driver findITerm A] getNet]
    }
  }
  close $links
  close $file
}
