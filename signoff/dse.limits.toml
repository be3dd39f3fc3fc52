# Otterburn-DSE sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power: the fakeram_256x64 view gives 3.0 mW a macro on the workload at TT
# (2.86 mW internal, 0.13 mW leakage), the figure the specification assumes, so
# no further macro power is added

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Read return
[[timing.port]]
name = ["rr_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Write data, with the ready input held to the same budget
[[timing.port]]
name = ["wd_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scheduler command and live-write snoop
[[timing.port]]
name = ["cmd_*", "snp_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# AXI4-Lite, interrupt and configuration reset on cfg_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan ports, clocks, and every port in shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained workload: one line every two cycles with four lanes
[[goal]]
figure = "bench_cycles_per_line"
max = 2.0

# Read return to write data without contention
[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# Lines held at once with the write port stalled
[[goal]]
figure = "bench_max_buffer_lines"
min = 128

# Outline fixed at RTL freeze: L-shaped die, 293.76 x 146.88 um bounding box
[[goal]]
figure = "die_area_um2"
max = 43148
