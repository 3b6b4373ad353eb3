# Pin places
# The slice has integrated release 1.0's abstract, so every signal pin goes back to the layer, edge and rectangle
# that release 1.0 gave it: flow/pin_places.csv, written from release 1.0's abstract by flow/pin_places.py. The
# pins of that layout were placed beside their logic: training, feedback and requests in the middle of the west
# edge with clk at its centre, pressure, register port and cfg_clk on the west half of the north edge, and the test
# pins on the west half of the south edge.

set places_file [file join [file dirname [info script]] .. pin_places.csv]
set stream [open $places_file]
set placed 0
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string match "name,*" $line]} {
    continue
  }
  lassign [split $line ,] name direction layer edge x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  incr placed
}
close $stream

# Every signal port of the netlist has a place in the list, and the list names no other
set ports [llength [get_ports *]]
if {$placed != $ports} {
  utl::error FLW 101 "$placed pin places in $places_file for $ports ports"
}
utl::info FLW 102 "$placed pins placed as in release 1.0's abstract"
