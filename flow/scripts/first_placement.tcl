# First global placement, with the pins where release 1.0 placed them
# The flow skips its placement without pins when every pin is already placed, so it is made here.
global_placement -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Scan chains, then the region anchors
set script_dir [file dirname [info script]]
source $script_dir/scan_stitch.tcl
source $script_dir/region_anchor.tcl
