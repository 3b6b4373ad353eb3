# Trees behind the clock gates, then the region trees in the flow's own call

set block [ord::get_db_block]

# Gated trees first
# Built before the region trees, they let those trees see the gates' latency and balance against it. Built in
# one pass with the regions, the gated branches come out late.
set ::nets_before_trees [dict create]
foreach net [$block getNets] {
  dict set ::nets_before_trees [$net getName] 1
}
set gated_nets {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] && ![is_macro_gate $inst]} {
    lappend gated_nets [[clock_output $inst] getName]
  }
}
clock_tree_synthesis -clk_nets $gated_nets -apply_ndr none

# Region trees and a stock tree for cfg_clk
set cfg_net [[[$block findBTerm cfg_clk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets [concat [lmap net $::clock_tap_nets {$net getName}] $cfg_net] -apply_ndr none]
