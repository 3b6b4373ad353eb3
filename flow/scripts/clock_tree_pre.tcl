# Clock tree, before the tree builder
set clock_scripts [file dirname [info script]]
source $clock_scripts/clock_procs.tcl
source $clock_scripts/clock_regions.tcl
source $clock_scripts/clock_trunk.tcl
source $clock_scripts/clock_gated_trees.tcl
