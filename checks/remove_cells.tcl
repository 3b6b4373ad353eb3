# Copy of a layout with the cells whose names match a pattern taken out, as a bad case for a check
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(PATTERN) [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  utl::error FLW 901 "no cell matches $::env(PATTERN)"
}
utl::info FLW 902 "$removed cells removed"
write_def $::env(OUT)
