# Anchored cells free again, then spread for repair and legalization
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 403 "$released anchored cells released"

# Spread from the anchored places
# The anchors squeeze the first placement into the regions, which left the rows between the history and the centre
# at 85 to 90% and the global router with four times the tracks there; with the anchors held during this pass the
# route still overflowed. The pass is not timing-driven: its repair would rebuffer the scan hops, which the chain
# checks then cannot follow.
global_placement -incremental -density $::env(PLACE_DENSITY)

# Spare clusters where the logic now stands
source [file join [file dirname [info script]] spare_cells.tcl]
