# Delta prefetcher, scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
# Late cells carry 5% OCV plus 4% aging, on the clock tree as well as on data.
set_timing_derate -late -cell_delay -clock 1.09
set_timing_derate -late -cell_delay -data 1.09
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95

# SRAM macros
# The macros have a typical view only. Their delays and checks are scaled to the corner by the kit's own cells on the
# table loop, with 10% beyond OCV and aging each way. Each figure is the harsher of the traced netlists' for the check
# that it serves; the figures and their derivation are in the specification's budgets. Sign-off names the corner in
# SIGNOFF_ROLE. Without it, as in synthesis, the harsher of slow and fast is taken on each side.
set macro_cells [get_lib_cells {*/fakeram7_64x21 */fakeram_256x64 */fakeregfile_128x64}]
set macro_role [expr {[info exists ::SIGNOFF_ROLE] ? $::SIGNOFF_ROLE : "envelope"}]
switch -- $macro_role {
  slow     { lassign {1.559 0.850 1.509} macro_late macro_early macro_check }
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

# Tester ports on clk, with chains 0 to 14
set clk_ports [at_mean_arrival clk]
set clk_inputs [get_ports {trn_* fb_* pf_ready mem_pressure* scan_in[14:0]}]
set clk_outputs [get_ports {pf_valid pf_line* pf_core* pf_source* scan_out[14:0]}]
set_input_delay {*}$clk_ports -max 4000 $clk_inputs
set_input_delay {*}$clk_ports -min 0 $clk_inputs
set_output_delay {*}$clk_ports -max 4000 $clk_outputs
set_output_delay {*}$clk_ports -min 0 $clk_outputs

# Tester ports on cfg_clk, with chain 15
set cfg_ports [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[15]}]
set cfg_outputs [get_ports {reg_ack reg_rdata* scan_out[15]}]
set_input_delay {*}$cfg_ports -max 4000 $cfg_inputs
set_input_delay {*}$cfg_ports -min 0 $cfg_inputs
set_output_delay {*}$cfg_ports -max 4000 $cfg_outputs
set_output_delay {*}$cfg_ports -min 0 $cfg_outputs

# Scan enable
# scan_en reaches the scan flops and clock gates of both clocks, so the tester's budget holds against each.
set_input_delay {*}$clk_ports -max 4000 [get_ports scan_en]
set_input_delay {*}$clk_ports -min 0 [get_ports scan_en]
set_input_delay {*}$cfg_ports -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_ports -min 0 -add_delay [get_ports scan_en]

# Resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]

# rst_n and cfg_rst_n are asynchronous at the pin and reach only the first flop of their synchronizer. The zero input
# delays above keep that flop constrained. The functional bound of one clk period is kept, and hold has no meaning there.
set_max_delay 1052 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Crossings between clk and cfg_clk
# Both clocks come from their own pins during shift as well, so the crossings between their registers stay
# asynchronous. The functional bound of one clk period is kept, and hold between unrelated clocks has no meaning.
# The bound starts at the registers, not at the clocks, because scan_en is budgeted against both clocks. From a
# clock it would fold the tester's 4000 ps into one clk period, so scan_en into the other clock's flops is timed
# over the shift period instead.
set_max_delay 1052 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks cfg_clk]
set_max_delay 1052 -ignore_clock_latency -from [all_registers -clock cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
