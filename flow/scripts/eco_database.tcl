# Database and netlist of a layout spliced as DEF
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_db $::env(DATABASE)
write_verilog $::env(NETLIST)
