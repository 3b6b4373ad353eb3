# Released routed design takes on the scan form of the changed netlist (router's own netlist update)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ECO1_SCRIPTS)/cell_list.tcl
read_db $::env(ECO_START)/6_final.odb
read_sdc $::env(ECO_START)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
write_cell_list $::env(RESULTS_DIR)/cells_start.txt

# Buffers on the scan links that the new flops take over, which the netlist update may drop
write_link_buffers $::env(ECO_SCAN_LINKS) $::env(RESULTS_DIR)/link_buffers.txt

# Cells that still serve stay where they are; new ones are put near their logic, not yet legally.
set changed_nets [update_netlist $::env(ECO_NETLIST)]
utl::info FLW 601 "$changed_nets nets with other pins"
write_cell_list $::env(RESULTS_DIR)/cells_netlist.txt
write_db $::env(RESULTS_DIR)/6_eco_netlist.odb
