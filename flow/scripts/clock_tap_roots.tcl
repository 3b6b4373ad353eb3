# Region trees that start at their tap

set block [ord::get_db_block]

# Nets that the tree builder added, for the trunk rule
set ::builder_nets [dict create]
foreach net [$block getNets] {
  if {![dict exists $::nets_before_trees [$net getName]]} {
    dict set ::builder_nets [$net getName] 1
  }
}

# Where the tree builder began a region's tree with a single buffer of its own, that buffer is taken out and the
# tap takes its size, so that no region carries one stage more than the rest.
foreach tap_net $::clock_tap_nets {
  set loads [load_insts $tap_net]
  if {[llength $loads] != 1 || ![is_clock_buffer [lindex $loads 0]]} {
    continue
  }
  set first [lindex $loads 0]
  set first_net [clock_output $first]
  foreach iterm [$first_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
  swap_master [driver_inst $tap_net] [$first getMaster]
  utl::info FLW 510 "[$first getName] taken out, [$tap_net getName] driven by its tap"
  odb::dbInst_destroy $first
  odb::dbNet_destroy $first_net
}
