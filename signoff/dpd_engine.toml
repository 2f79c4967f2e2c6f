include = ["signoff/dpd_engine.limits.toml", "signoff/dpd_engine_shared.toml", "signoff/dpd_engine_product.toml",
           "signoff/feed/dpd_engine.toml"]
name = "dpd_engine$variant"
design = "design$variant.json"
patience = 3

# VARIANTS
# The released block has sixteen lanes. The eight-lane variant (-D variant=-lanes8)
# is built to a trial placement only, so it runs the function and logic groups.
[vars]
variant = ""

[files]
synth = "build/synth/base$variant/dpd_engine.v"
def = "build/flow$variant/final/dpd_engine.def"
gds = "build/flow$variant/final/dpd_engine.gds"

# NETLIST STRUCTURE
[[allow]]
what = "constant_output"
names = ["out_data[26]", "out_data[27]", "out_data[28]", "out_data[29]", "out_data[30]", "out_data[31]"]
reason = "bits 31 to 26 of the output beat are zero by the specification"

# HAND-OFF VIEWS
# make views writes them from the routed layout, and the committed copies
# under views/ are refreshed with every layout that is released.
[[rebuilt]]
committed = "views/dpd_engine.lef"
built = "build/handoff/dpd_engine.lef"

[[rebuilt]]
committed = "views/dpd_engine_ss.lib"
built = "build/handoff/dpd_engine_ss.lib"

[[rebuilt]]
committed = "views/dpd_engine_tt.lib"
built = "build/handoff/dpd_engine_tt.lib"

[[rebuilt]]
committed = "views/dpd_engine_ff.lib"
built = "build/handoff/dpd_engine_ff.lib"

[[rebuilt]]
committed = "views/dpd_engine_scan_chains.txt"
built = "build/handoff/dpd_engine_scan_chains.txt"
