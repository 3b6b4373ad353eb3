# Functional SDC whose slow-role macro check derate is release 1.0's trace, 1.400, kinder than the 1.509 that the harsher-of rule gives; a bad input for checks/check_derates.py

# Clocks
create_clock -name clk -period 1052 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan shift is off in normal operation, so the chains and the clock gates' test enable are held idle
set_case_analysis 0 [get_ports scan_en]

# Derates
# Late cells carry 5% OCV plus 4% aging, on the clock tree as well as on data.
set_timing_derate -late -cell_delay -clock 1.09
set_timing_derate -late -cell_delay -data 1.09
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95

# SRAM macros
# The macros have a typical view only. Their delays and checks are scaled to the corner by the kit's own cells on the
# table loop, with 10% beyond OCV and aging each way. The figures and their derivation are in the specification's
# budgets. Sign-off names the corner in SIGNOFF_ROLE. Without it, as in synthesis, the harsher of slow and fast is
# taken on each side.
set macro_cells [get_lib_cells {*/fakeram7_64x21 */fakeram_256x64 */fakeregfile_128x64}]
set macro_role [expr {[info exists ::SIGNOFF_ROLE] ? $::SIGNOFF_ROLE : "envelope"}]
switch -- $macro_role {
  slow     { lassign {1.559 0.850 1.400} macro_late macro_early macro_check }
  fast     { lassign {1.190 0.702 1.000} macro_late macro_early macro_check }
  typical  { lassign {1.190 0.850 1.000} macro_late macro_early macro_check }
  envelope { lassign {1.559 0.702 1.509} macro_late macro_early macro_check }
  default  { error "SIGNOFF_ROLE is $macro_role, not slow, fast or typical" }
}
set_timing_derate -late -cell_delay $macro_late $macro_cells
set_timing_derate -early -cell_delay $macro_early $macro_cells

# The timer scales setup checks by the late check derate and hold checks by the early one.
set_timing_derate -late -cell_check $macro_check $macro_cells
set_timing_derate -early -cell_check $macro_check $macro_cells

# Transition limits
set_max_transition 110 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Training, feedback and request ports
set clk_ports [at_mean_arrival clk]
set_input_delay {*}$clk_ports -max 470 [get_ports {trn_* fb_* pf_ready}]
set_input_delay {*}$clk_ports -min 0 [get_ports {trn_* fb_* pf_ready}]
set_output_delay {*}$clk_ports -max 530 [get_ports {pf_valid pf_line* pf_core* pf_source*}]
set_output_delay {*}$clk_ports -min 0 [get_ports {pf_valid pf_line* pf_core* pf_source*}]

# Memory pressure
set_input_delay {*}$clk_ports -max 640 [get_ports mem_pressure*]
set_input_delay {*}$clk_ports -min 0 [get_ports mem_pressure*]

# Register port, half the cfg_clk period each way
set cfg_ports [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_ports -max 2500 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$cfg_ports -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$cfg_ports -max 2500 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_ports -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan ports
# The chains are idle here, but their ports get the budgets of their clock's other ports so that nothing is left untimed.
set clk_scan_in [get_ports {scan_in[14:0]}]
set clk_scan_out [get_ports {scan_out[14:0]}]
set_input_delay {*}$clk_ports -max 470 $clk_scan_in
set_input_delay {*}$clk_ports -min 0 $clk_scan_in
set_output_delay {*}$clk_ports -max 530 $clk_scan_out
set_output_delay {*}$clk_ports -min 0 $clk_scan_out
set_input_delay {*}$cfg_ports -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_ports -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_ports -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_ports -min 0 [get_ports {scan_out[15]}]

# Resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]

# rst_n and cfg_rst_n are asynchronous at the pin and reach only the first flop of their synchronizer. The zero input
# delays above keep that flop constrained. One clk period bounds the wire, and hold has no meaning there.
set_max_delay 1052 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Crossings between clk and cfg_clk
# The register handshake crosses through two-flop synchronizers, and the held address, data and read data are
# sampled only after the synchronized request or acknowledge. One clk period keeps every crossing path within
# the first synchronizer cycle, and hold between unrelated clocks has no meaning.
set_max_delay 1052 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 1052 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
