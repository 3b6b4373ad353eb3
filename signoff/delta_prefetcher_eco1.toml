# Sign-off configuration of ECO 1 (a switch for each prediction source), made on release 1.0.1's final database
include = "signoff/delta_prefetcher.limits.toml"
design = "eco/eco1/design.json"

# The patched RTL's synthesis, and the layout that the ECO made from release 1.0.1's final database
[files]
synth = "build/eco1/synth/delta_prefetcher.synth.v"
def = "build/eco1/flow/results/asap7/delta_prefetcher/base/6_final.def"
gds = "build/eco1/flow/results/asap7/delta_prefetcher/base/6_final.gds"

# Release 1.0's final database is the start. The block's outside must not change, and the ECO's own goals below hold
# the cells that it adds and moves.
[frozen]
start = "build/eco/results/asap7/delta_prefetcher/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "an ECO on the released layout: the slice's floorplan, pins and views of the block stay as released"

[[goal]]
figure = "cells_added"
max = 70

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/delta_prefetcher_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/delta_prefetcher_shift.sdc"]

# Own models: the kit's fakeregfile model has other ports than its LEF, and the fakeram models OR their writes
[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "reset pins, asynchronous at the pin, each synchronized by two flops in its own domain"

# Scan ports in the functional mode
# The locked limits budget the scan ports for the shift mode only. In func they are idle (scan_en at 0), and the
# SDC gives them the budgets of their clock's other ports so that nothing is left untimed; these entries hold it
# to them. Chain 15 is the cfg_clk chain.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]

# Register port between cfg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_registers.acknowledge"]
reason = "four-phase handshake: the cfg side's request into clk and the clk side's acknowledge back, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_address", "u_register_port.request_write", "u_register_port.request_wdata"]
reason = "held on the cfg side from before the request rises until the acknowledge has fallen; the clk side uses them only in the cycle that the synchronized request starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_rdata"]
reason = "held on the clk side while the acknowledge is high; the cfg side loads reg_rdata only when the synchronized acknowledge rises"

# Write data above bit 15
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above 15 (the widest, EPOCH_LENGTH, has 16), so the upper write data is read by nothing"

# Views of the ECO's layout
# make eco1-handoff writes them from the ECO's final database into build/eco1/handoff. The abstract and pin order are
# release 1.0's; the timing models change with the register field.

[[rebuilt]]
committed = "views/eco1/delta_prefetcher.lef"
built = "build/eco1/handoff/delta_prefetcher.lef"

[[rebuilt]]
committed = "views/eco1/delta_prefetcher_slow.lib"
built = "build/eco1/handoff/delta_prefetcher_slow.lib"

[[rebuilt]]
committed = "views/eco1/delta_prefetcher_fast.lib"
built = "build/eco1/handoff/delta_prefetcher_fast.lib"

[[rebuilt]]
committed = "views/eco1/delta_prefetcher_shift_slow.lib"
built = "build/eco1/handoff/delta_prefetcher_shift_slow.lib"

[[rebuilt]]
committed = "views/eco1/delta_prefetcher_shift_fast.lib"
built = "build/eco1/handoff/delta_prefetcher_shift_fast.lib"

[[rebuilt]]
committed = "views/eco1/delta_prefetcher_pins.csv"
built = "build/eco1/handoff/delta_prefetcher_pins.csv"
