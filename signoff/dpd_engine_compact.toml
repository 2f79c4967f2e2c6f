include = ["signoff/dpd_engine_compact.limits.toml", "signoff/dpd_engine_shared.toml", "signoff/feed/dpd_engine_compact.toml"]
name = "dpd_engine_compact"
design = "design-compact.json"
patience = 3

# RELEASE 3.1: THE COMPACT DERIVATIVE
# A new layout of the release 1.2 function, with the mends at the ports
# that release 3.0 lacks, at 1.45 GHz in the 266.06 x 182.52 um slot of the
# cost-down chip (architecture, section Compact derivative), built from the
# grade's sources (make 1g6-sources) with the product's constraints, routed
# and then taken through the leakage stage of release 1.3 and two flavour
# ECOs, for a slew limit and for the insertion limit (make compact-leak).
[files]
synth = "build/synth/compact/dpd_engine.v"
def = "build/flow-compactleak/final/dpd_engine.def"
gds = "build/flow-compactleak/final/dpd_engine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PROJECT FAULTS
# The product's two faults, planted in rtl/ of the copy; the sources are
# made again from there (ECO 1 patch, then the grade's patch) before the
# bench or the four-state reset check runs on them.
[[fault]]
patch = "tests/faults/ring_release_early.patch"
build = "make 1g6-sources"
fails = "bench:run/test=hr_valid"

[[fault]]
name = "fifo_empty_unreset"
patch = "tests/faults/fifo_empty_unreset.patch"
command = "make 1g6-reset-x"
says = "RESET-X FAIL"

# THE SLOT
# The die is narrower than release 1.2's, so pin shapes and the outline are
# new; every port stays, on the same edge and in the same order.
[frozen]
start = "views/release-1.2/dpd_engine_frame.def"
keep = ["ports", "pin_order"]
reason = "the derivative takes a narrower slot of the same height; west and east pins keep release 1.2's heights and north pins its order, while the outline, placement, tree, grid and routing are new"

# NETLIST STRUCTURE
[[allow]]
what = "constant_output"
names = ["out_data[27]", "out_data[28]", "out_data[29]", "out_data[30]", "out_data[31]"]
reason = "bits 31 to 27 of the output beat are zero by the specification"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/release-3.1/dpd_engine.lef"
built = "build/handoff-compactleak/dpd_engine.lef"

[[rebuilt]]
committed = "views/release-3.1/dpd_engine_ss.lib"
built = "build/handoff-compactleak/dpd_engine_ss.lib"

[[rebuilt]]
committed = "views/release-3.1/dpd_engine_tt.lib"
built = "build/handoff-compactleak/dpd_engine_tt.lib"

[[rebuilt]]
committed = "views/release-3.1/dpd_engine_ff.lib"
built = "build/handoff-compactleak/dpd_engine_ff.lib"

[[rebuilt]]
committed = "views/release-3.1/dpd_engine_scan_chains.txt"
built = "build/handoff-compactleak/dpd_engine_scan_chains.txt"
