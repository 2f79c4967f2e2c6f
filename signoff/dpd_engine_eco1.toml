include = ["signoff/dpd_engine.limits.toml", "signoff/dpd_engine_shared.toml", "signoff/dpd_engine_product.toml",
           "signoff/feed/dpd_engine_eco1.toml"]
name = "dpd_engine_eco1"
design = "design-eco1.json"
patience = 3

# ECO 1
# The end-of-stripe flag on out_data[26], made on the routed release 1.1
# layout. The patched sources are built under build/eco1/src (make eco1-sources).
[files]
synth = "build/synth/eco1/dpd_engine.v"
def = "build/flow-eco1/final/dpd_engine.def"
gds = "build/flow-eco1/final/dpd_engine.gds"

[frozen]
start = "build/flow/final/dpd_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# A metal-only change: no cell is added or moved, and only the port's net and
# the tie's net take new wires.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5

# NETLIST STRUCTURE
[[allow]]
what = "constant_output"
names = ["out_data[27]", "out_data[28]", "out_data[29]", "out_data[30]", "out_data[31]"]
reason = "bits 31 to 27 of the output beat are zero by the specification"

# HAND-OFF VIEWS
# Release 1.2 is the ECO's layout. Its views stand beside those of release 1.1.
[[rebuilt]]
committed = "views/release-1.2/dpd_engine.lef"
built = "build/handoff-eco1/dpd_engine.lef"

[[rebuilt]]
committed = "views/release-1.2/dpd_engine_ss.lib"
built = "build/handoff-eco1/dpd_engine_ss.lib"

[[rebuilt]]
committed = "views/release-1.2/dpd_engine_tt.lib"
built = "build/handoff-eco1/dpd_engine_tt.lib"

[[rebuilt]]
committed = "views/release-1.2/dpd_engine_ff.lib"
built = "build/handoff-eco1/dpd_engine_ff.lib"

[[rebuilt]]
committed = "views/release-1.2/dpd_engine_scan_chains.txt"
built = "build/handoff-eco1/dpd_engine_scan_chains.txt"
