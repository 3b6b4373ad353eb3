# Limits of the specification for the delta prefetcher, a flat block on ASAP7.

kind = "block"
kit = "asap7"

# Ceiling on the cell count, well above the planned size
cells = 100000

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.110
max_delay_ns = 1.052

# clk at 950 MHz, the faster grade, and cfg_clk at 200 MHz in the functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.052
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

# Scan shift at 100 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Tag pipeline side, against the mean clock arrival at the port registers
[[timing.port]]
name = ["trn_*", "fb_*", "pf_ready"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["mem_pressure*"]
modes = ["func"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = ["pf_*"]
modes = ["func"]
output_ns = [0.0, 0.530]

# Register port on cfg_clk: half its period each way
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Tester side in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power budgets for IR analysis
[power.macro_mw]
fakeram_256x64 = 1.6
fakeregfile_128x64 = 1.0
fakeram7_64x21 = 0.3

# Throughput from the workload run, latency and chain interval at their worst over all runs
[[goal]]
figure = "bench_workload_drops"
max = 0

[[goal]]
figure = "bench_workload_cycles_per_event"
max = 2.0

[[goal]]
figure = "bench_workload_events"
min = 4096

[[goal]]
figure = "bench_max_first_request_latency_cycles"
max = 8

[[goal]]
figure = "bench_max_chain_interval_cycles"
max = 2

# Outline fixed at RTL freeze: 205.2 x 138.24 um, a 3:2 core of 200.88 x 133.92 um at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 28367.0

# Power on the workload at the typical corner and clk's period, the macros' budgets included: 10% under release 1.1's 52.27 mW
[[goal]]
figure = "power_mw"
max = 47.0
