# The signed-off database opened in the layout tool, against the abstract's outline
proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {DATABASE ABSTRACT} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "database: cannot read $name"
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "delta_prefetcher"} {
  fail "database: no block delta_prefetcher in [file tail $::env(DATABASE)]"
}

set stream [open $::env(ABSTRACT)]
set text [read $stream]
close $stream
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
  fail "database: the abstract gives no SIZE"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
if {abs($die_width - $width) > 0.0005 || abs($die_height - $height) > 0.0005} {
  fail "database: die $die_width x $die_height um, the abstract's $width x $height um"
}
puts [format "PASS database: block delta_prefetcher, die %.3f x %.3f um as in the abstract, %d instances, %d nets" \
  $die_width $die_height [llength [$block getInsts]] [llength [$block getNets]]]
