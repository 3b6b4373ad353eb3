# Synthesis of delta_prefetcher with its modules kept, for the area of each floorplan region
# The libraries, cell choice and constraints are those of the layout netlist (synth.tcl). Logic is still optimized
# across the module borders and then grouped back into the modules, so the area per module follows the flat netlist.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir $::env(SYNTH_DIR)

# Libraries
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_64x21.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Cells and registers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design, modules and constraints
set_keep_hierarchy -all -across
read_rtl -top delta_prefetcher {*}$::env(RTL_FILES)
set_reset_inputs {rst_n cfg_rst_n}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build and report
set_layout_estimate -figures {aim 0.87}
set_thread_count $::env(SYNTH_THREADS)
synthesize
report_cell_usage > $out_dir/delta_prefetcher.modules.txt
