kind = "block"
kit = "asap7"
cells = 160000                  # twice the planned 80,000

[limits]
ir_drop_pct = 2.85                # the chip top keeps 0.15% of the 3% at this clock

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power at 1.6 GHz: the 1.45 GHz figures scaled by 1.6/1.45
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 1.66, fakeram_256x64 = 1.11, fakeram7_256x32 = 0.67 }

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.01875]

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
# The slot of the 1.45 GHz product: die 291.60 x 182.52 um.
[[goal]]
figure = "die_area_um2"
min = 53200
max = 53250

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
