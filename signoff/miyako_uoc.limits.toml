# MIYAKO-UOC top level: targets at SS, 0.63 V, 100 C
kind = "block"
kit = "asap7"
cells = 70000

[limits]
# 3% per rail at 1.25 times the workload, less the partition's 0.4%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[timing]

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

# Port budgets

[[timing.port]]
name = ["lookup_valid", "lookup_addr*", "lookup_ready"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "uop_*"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput and latency

[[goal]]
figure = "bench_hit_uops_per_cycle"
min = 8.0

[[goal]]
figure = "bench_fill_lines_per_cycle"
min = 1.0

[[goal]]
figure = "bench_way_fill_interval_cycles"
max = 2

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 6

# Outline at RTL freeze (375.358 x 255.150 um)

[[goal]]
figure = "die_area_um2"
max = 95773
