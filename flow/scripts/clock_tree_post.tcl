# Clock tree, after the tree builder
set clock_scripts [file dirname [info script]]
source $clock_scripts/clock_procs.tcl
source $clock_scripts/clock_tap_roots.tcl
source $clock_scripts/clock_region_balance.tcl
source $clock_scripts/clock_macros.tcl
source $clock_scripts/clock_slew.tcl
source $clock_scripts/clock_trunk_rule.tcl
source $clock_scripts/scan_restitch.tcl
source $clock_scripts/clock_tree_repair.tcl
