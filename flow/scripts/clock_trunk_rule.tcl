# Trunk rule on the clock nets above the last buffer level that our scripts placed
# The rule doubles the spacing on M6 and M7 and keeps the width, since ASAP7's width table there has no double
# width. The many short nets that the tree builder adds below the taps and gates keep the default rule: with it,
# the router took part of their wire down to M4 and M5 in the crowded west half.

set trunk_nets 0
set ruled_nets 0
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach {net level} [clock_nets_below clk] {
  if {[is_leaf_net $net] || $level == 0} {
    continue
  }
  incr trunk_nets
  if {[dict exists $::builder_nets [$net getName]]} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr ruled_nets
}
utl::info FLW 514 "$trunk_nets clk nets above the last buffer level, $ruled_nets of them with the clock_trunk rule"
