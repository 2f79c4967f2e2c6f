kind = "block"
kit = "asap7"
cells = 160000                  # twice the planned 80,000

[limits]
ir_drop_pct = 2.87                # the chip top keeps 0.12% of the 3% at 63 mW

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 1.5, fakeram_256x64 = 1.0, fakeram7_256x32 = 0.6 }

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.0207]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PIXEL INPUTS
[[timing.port]]
name = "fr_*"
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

[[timing.port]]
name = "hr_*"
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

# OUTPUT STREAM
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.31]
output_ns = [0.0, 0.31]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_pixel"
max = 4.0

# OUTLINE
# The cost-down slot: die 266.06 x 182.52 um, 68% of the product's freeze area
# over the core.
[[goal]]
figure = "die_area_um2"
min = 48450
max = 48650

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.44
max = 1.47

# LEAKAGE
# The cost-down chip's budget for standard-cell leakage at SS.
[[goal]]
figure = "leakage_power_mw"
max = 0.55
