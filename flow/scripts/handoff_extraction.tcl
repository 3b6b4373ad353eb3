# Parasitics of the routed block, extracted from its DEF with the kit's rules
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Via resistance
# The kit's wire settings give each cut layer a resistance in kilohms with set_layer_rc, which only the timer's
# estimates read. The extractor takes a cut's resistance from its technology layer, where the LEF leaves none, so
# each cut layer gets the kit's value there, in ohms.
proc set_layer_rc {args} {
  array set option $args
  if {[info exists option(-via)] && [info exists option(-resistance)]} {
    set layer [[ord::get_db_tech] findLayer $option(-via)]
    if {$layer eq "NULL"} {
      error "no cut layer $option(-via)"
    }
    $layer setResistance [expr {$option(-resistance) * 1000.0}]
    lappend ::cuts [format "%s %.1f" $option(-via) [expr {$option(-resistance) * 1000.0}]]
  }
}
proc set_wire_rc {args} {}
set ::cuts {}
source $::env(WIRE_RC)
if {![llength $::cuts]} {
  error "the kit's wire settings give no via resistance"
}
puts "via resistance in ohms: [join $::cuts {, }]"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
