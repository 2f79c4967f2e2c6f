include = ["signoff/dpd_engine.limits.toml", "signoff/dpd_engine_shared.toml", "signoff/dpd_engine_product.toml",
           "signoff/feed/dpd_engine_leak.toml"]
name = "dpd_engine_leak"
design = "design-eco1.json"
patience = 3

# RELEASE 1.3: LEAKAGE RECOVERY
# Threshold-voltage swaps in place on the routed release 1.2 layout
# (make leak). The function is release 1.2's, so the design, the patched
# bench and the reference netlist are those of release 1.2.
[files]
synth = "build/synth/eco1/dpd_engine.v"
def = "build/flow-leak/final/dpd_engine.def"
gds = "build/flow-leak/final/dpd_engine.gds"

[frozen]
start = "build/flow-eco1/final/dpd_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "a threshold-voltage swap changes only the cells' implant layers: cells keep their places and function, and no wire or via moves"

# Targets of the leakage recovery (architecture, section Leakage recovery).
[[goal]]
figure = "leakage_power_mw"
max = 0.898

[[goal]]
figure = "power_mw"
max = 66.07

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.0087

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# NETLIST STRUCTURE
[[allow]]
what = "constant_output"
names = ["out_data[27]", "out_data[28]", "out_data[29]", "out_data[30]", "out_data[31]"]
reason = "bits 31 to 27 of the output beat are zero by the specification"

# HAND-OFF VIEWS
# Release 1.3 is the swapped layout. Its views stand beside those of
# releases 1.1 and 1.2.
[[rebuilt]]
committed = "views/release-1.3/dpd_engine.lef"
built = "build/handoff-leak/dpd_engine.lef"

[[rebuilt]]
committed = "views/release-1.3/dpd_engine_ss.lib"
built = "build/handoff-leak/dpd_engine_ss.lib"

[[rebuilt]]
committed = "views/release-1.3/dpd_engine_tt.lib"
built = "build/handoff-leak/dpd_engine_tt.lib"

[[rebuilt]]
committed = "views/release-1.3/dpd_engine_ff.lib"
built = "build/handoff-leak/dpd_engine_ff.lib"

[[rebuilt]]
committed = "views/release-1.3/dpd_engine_scan_chains.txt"
built = "build/handoff-leak/dpd_engine_scan_chains.txt"
