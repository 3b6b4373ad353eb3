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
        if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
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

# Cells on the free sites nearest their targets, then legalized alone
# Each cell goes to the free sites nearest its target, found by scanning the rows around it: sites that hold no cell
# but fill and decap and lie outside every hard blockage. The fill there goes, and the rows are filled again at the
# end. The search widens until it finds room, up to 64 um, so that a denser layout needs no other margin.
proc place_on_free_sites {targets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moving [dict create]
  foreach target $targets {
    dict set moving [lindex $target 0] 1
  }

  # Rows by their y, and the spans taken in each
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
    set row_height [$box dy]
  }
  set ys [lsort -integer [dict keys $rows]]
  set taken [dict create]
  set fill [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $moving $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isFiller]} {
      dict lappend fill [$box yMin] [list $inst [$box xMin] [$box xMax]]
      continue
    }
    if {[$box dy] == $row_height && [dict exists $rows [$box yMin]]} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
      continue
    }
    foreach y $ys {
      if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    foreach y $ys {
      if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach y [dict keys $taken] {
    dict set taken $y [lsort -integer -index 0 [dict get $taken $y]]
  }

  # Nearest free run that holds the cell, in rows ever farther from the target
  set removed 0
  set chosen [dict create]
  foreach target $targets {
    lassign $target inst x y
    set width [[$inst getMaster] getWidth]
    set best {}
    for {set reach [expr {2 * $dbu}]} {$reach <= 64 * $dbu} {set reach [expr {2 * $reach}]} {
      foreach row_y $ys {
        if {abs($row_y - $y) > $reach} {
          continue
        }
        set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        foreach segment [dict get $rows $row_y] {
          lassign $segment row_x0 row_x1 site orient
          set start $row_x0
          foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
            lassign $span span_x0 span_x1
            set end [expr {min($span_x0, $row_x1)}]
            set low [expr {$row_x0 + (($start - $row_x0 + $site - 1) / $site) * $site}]
            set high [expr {$row_x0 + (($end - $width - $row_x0) / $site) * $site}]
            if {$low <= $high} {
              set site_x [expr {$row_x0 + round(double($x - $row_x0) / $site) * $site}]
              set site_x [expr {min(max($site_x, $low), $high)}]
              set cost [expr {abs($site_x - $x) + abs($row_y - $y)}]
              if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $site_x $row_y $orient]
              }
            }
            set start [expr {max($start, $span_x1)}]
            if {$start >= $row_x1} {
              break
            }
          }
        }
      }
      if {$best ne "" && [lindex $best 0] <= $reach} {
        break
      }
    }
    if {$best eq "" || [lindex $best 0] > 64 * $dbu} {
      utl::error FLW 623 "no free sites for [$inst getName] within 64 um of its target"
    }
    lassign $best cost site_x row_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus PLACED
    dict set chosen $inst [list $site_x $row_y]
    dict lappend taken $row_y [list $site_x [expr {$site_x + $width}]]
    dict set taken $row_y [lsort -integer -index 0 [dict get $taken $row_y]]
    set kept {}
    foreach entry [expr {[dict exists $fill $row_y] ? [dict get $fill $row_y] : {}}] {
      lassign $entry filler fill_x0 fill_x1
      if {$fill_x1 > $site_x && $fill_x0 < $site_x + $width} {
        odb::dbInst_destroy $filler
        incr removed
      } else {
        lappend kept $entry
      }
    }
    dict set fill $row_y $kept
    utl::info FLW 621 [format "%s at (%.3f, %.3f), %.2f um from its target" [$inst getName] \
      [expr {double($site_x) / $dbu}] [expr {double($row_y) / $dbu}] [expr {double($cost) / $dbu}]]
  }
  utl::info FLW 613 "$removed fill and decap cells removed under [llength $targets] cells"

  # Legalize them alone, as a check of the sites found
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {inst place} $chosen {
    if {[$inst getLocation] ne $place} {
      utl::warn FLW 622 "detailed placement moved [$inst getName] off the free sites found for it"
    }
  }
}
