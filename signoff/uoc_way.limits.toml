# MIYAKO-UOC way partition: targets at SS, 0.63 V, 100 C
kind = "block"
kit = "asap7"
cells = 56000

[limits]
# share of 3% per rail at 1.25 times the workload
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
# SRAM power estimates
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_64x28 = 1.0

[timing]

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

# Outline at RTL freeze (74.034 x 110.160 um, sized for 63% utilization)

[[goal]]
figure = "die_area_um2"
max = 8156
