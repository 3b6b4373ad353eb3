# Bad hand-off constraints: they still source sign-off's procedures, so they do not stand alone
create_clock -name clk -period 1176 [get_ports clk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 470 [get_ports trn_valid]
