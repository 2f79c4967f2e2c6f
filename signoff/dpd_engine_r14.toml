include = ["signoff/dpd_engine.limits.toml", "signoff/dpd_engine_shared.toml", "signoff/dpd_engine_product.toml",
           "signoff/feed/dpd_engine_r14.toml"]
name = "dpd_engine_r14"
design = "design-eco1.json"
patience = 3

# RELEASE 1.4
# A new layout of the release 1.2 function with the mends at the ports, in
# the product's slot, built from the ECO 1 copy of the RTL (make r14) and
# then taken through the leakage stage of release 1.3 (make r14-leak).
[files]
synth = "build/synth/r14/dpd_engine.v"
def = "build/flow-r14leak/final/dpd_engine.def"
gds = "build/flow-r14leak/final/dpd_engine.gds"

# THE SLOT
# The die, every pin's position, layer and order are those of release 1.2,
# whose frame (scripts/def_frame.py) stands in views/release-1.2.
[frozen]
start = "views/release-1.2/dpd_engine_frame.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 takes the slot of release 1.2; placement, tree, the grid below M7 and routing are new"

# Targets of the leakage recovery, which release 1.4 keeps (architecture,
# section Leakage recovery).
[[goal]]
figure = "leakage_power_mw"
max = 0.898

[[goal]]
figure = "power_mw"
max = 66.07

# NETLIST STRUCTURE
[[allow]]
what = "constant_output"
names = ["out_data[27]", "out_data[28]", "out_data[29]", "out_data[30]", "out_data[31]"]
reason = "bits 31 to 27 of the output beat are zero by the specification"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/release-1.4/dpd_engine.lef"
built = "build/handoff-r14leak/dpd_engine.lef"

[[rebuilt]]
committed = "views/release-1.4/dpd_engine_ss.lib"
built = "build/handoff-r14leak/dpd_engine_ss.lib"

[[rebuilt]]
committed = "views/release-1.4/dpd_engine_tt.lib"
built = "build/handoff-r14leak/dpd_engine_tt.lib"

[[rebuilt]]
committed = "views/release-1.4/dpd_engine_ff.lib"
built = "build/handoff-r14leak/dpd_engine_ff.lib"

[[rebuilt]]
committed = "views/release-1.4/dpd_engine_scan_chains.txt"
built = "build/handoff-r14leak/dpd_engine_scan_chains.txt"
