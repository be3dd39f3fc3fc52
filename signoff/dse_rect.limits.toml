# Otterburn-DSE sign-off limits of the rectangular derivative, from the specification
# The block, layers and workload are those of the 1.0625 GHz grade
# (dse.limits.toml), and the clocks and port budgets those of the 1.2 GHz grade
# (dse_1200.limits.toml). The core clock is 1.2 GHz (833 ps) and the AXI4-Lite clock
# 600 MHz, divided from it. Each port budget keeps its share of the period:
# read return 35%, write data 40%, command and snoop 45%, AXI4-Lite 50%.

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
# at 1.0625 GHz, the figure the specification assumes, and about 3.4 mW at 1.2 GHz.
# The view's own figure is used, so no further macro power is added

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.666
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
input_ns = [0.0, 0.292]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Write data, with the ready input held to the same budget
[[timing.port]]
name = ["wd_*"]
modes = ["func"]
input_ns = [0.0, 0.332]
output_ns = [0.0, 0.332]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scheduler command and live-write snoop
[[timing.port]]
name = ["cmd_*", "snp_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# AXI4-Lite, interrupt and configuration reset on cfg_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.832]
output_ns = [0.0, 0.832]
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

# Outline of the derivative: a 254.448 x 127.17 um rectangle, the L's area at 2:1
[[goal]]
figure = "die_area_um2"
max = 32360
