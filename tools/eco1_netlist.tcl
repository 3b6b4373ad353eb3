# Released routed design takes on the scan form of the changed netlist (router's own netlist update)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ECO1_SCRIPTS)/cell_list.tcl
read_db $::env(ECO_START)/6_final.odb
read_sdc $::env(ECO_START)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
write_cell_list $::env(RESULTS_DIR)/cells_start.txt

# Buffers on the anchor's scan input, which the netlist update may drop when the new flops take that link
set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/anchor_scan_buffers.txt w]
set net [[[find_register $::env(ECO_ANCHOR)] findITerm SI] getNet]
while 1 {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    break
  }
  lassign [$driver getLocation] x y
  puts $file [list [$driver getName] [[$driver getMaster] getName] $x $y [$driver getOrient] [$net getName]]
  set net [[$driver findITerm A] getNet]
}
close $file

# Cells that still serve stay where they are; new ones are put near their logic, not yet legally.
set changed_nets [update_netlist $::env(ECO_NETLIST)]
utl::info FLW 601 "$changed_nets nets with other pins"
write_cell_list $::env(RESULTS_DIR)/cells_netlist.txt
write_db $::env(RESULTS_DIR)/6_eco_netlist.odb
