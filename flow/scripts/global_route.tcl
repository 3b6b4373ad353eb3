# Clock layers for the global route
# The range that the clock tree step sets is not kept in the database, and without it the router put a tenth of
# the trunk wire on M4 and M5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# No signal via from M5 onto a macro
# The macros' M4 supply stripes run to 0.048 um of the pin edge, beside and between the pins, and their M4
# obstruction to 0.1 um of it. A via from M5 dropped onto a pin inside the outline shorts or crowds its M4
# enclosure against them; a pin is reached on M4 from outside its macro instead. Run r20's layout has no such via,
# the first layout with the harsher macro check derate 58 of them on the filter's west bank, and 205 markers left
# by the detailed router. V4 is therefore blocked over every macro's outline for the router. The power grid's vias
# onto the macros' supply pins are laid before this, and the final report deletes the blockages with the flow's
# other routing obstructions. The closing ECO sources this script too, so blockages on V4 are taken off first.
set v4_layer [[ord::get_db_tech] findLayer V4]
if {$v4_layer eq "NULL"} {
  utl::error FLW 501 "the technology has no layer V4"
}
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $v4_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}
set macro_blockages 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] $v4_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr macro_blockages
  }
}
if {$macro_blockages != 10} {
  utl::error FLW 502 "$macro_blockages macros found for the via blockage, where the plan has ten"
}
utl::info FLW 503 "V4 blocked over the outlines of $macro_blockages macros"
