# Sign-off configuration of ECO 2 (register TRAINING), made in metal only on release 1.4's final database
include = "signoff/delta_prefetcher.limits.toml"
design = "eco/eco2/design.json"

# The patched RTL's synthesis, and the layout that the ECO made from release 1.4's final database
[files]
synth = "build/eco2/synth/delta_prefetcher.synth.v"
def = "build/eco2/flow/results/asap7/delta_prefetcher/base/6_final.def"
gds = "build/eco2/flow/results/asap7/delta_prefetcher/base/6_final.gds"

# Release 1.4's final database is the start. The ECO rewires spare cells that stand in the base, so every cell stays
# where it is, and every wire and via from V5 up (the clock trunks on M6 and M7, the supply on M8 and M9) stays too:
# only the masks of M1 to M5 and V1 to V4 change.
[frozen]
start = "build/eco/results/asap7/delta_prefetcher/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO on the released base: cells, the slice's floorplan, pins and views of the block, and the layers from V5 up stay as released"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# ECO 2's own run
# Sign-off takes at most twelve runs from design.json, and the locked runs fill them, so ECO 2's run is a second
# bench of the same top with the same locked testbench. make eco2 runs it on the RTL and both netlists as well
# (eco2-training), since sign-off leaves an extra bench out at a release.
[[extra_bench]]
top = "delta_prefetcher_tb"
files = ["tb/delta_prefetcher_tb.sv"]
plusargs = ["+test=training +cases=eco/eco2/cases/clk_1052ps"]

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
# make eco2-handoff writes them from the ECO's final database into build/eco2/handoff. The abstract and pin order
# are release 1.4's; the timing models change with the new register.
[[rebuilt]]
committed = "views/eco2/delta_prefetcher.lef"
built = "build/eco2/handoff/delta_prefetcher.lef"

[[rebuilt]]
committed = "views/eco2/delta_prefetcher_slow.lib"
built = "build/eco2/handoff/delta_prefetcher_slow.lib"

[[rebuilt]]
committed = "views/eco2/delta_prefetcher_fast.lib"
built = "build/eco2/handoff/delta_prefetcher_fast.lib"

[[rebuilt]]
committed = "views/eco2/delta_prefetcher_shift_slow.lib"
built = "build/eco2/handoff/delta_prefetcher_shift_slow.lib"

[[rebuilt]]
committed = "views/eco2/delta_prefetcher_shift_fast.lib"
built = "build/eco2/handoff/delta_prefetcher_shift_fast.lib"

[[rebuilt]]
committed = "views/eco2/delta_prefetcher_pins.csv"
built = "build/eco2/handoff/delta_prefetcher_pins.csv"
