include = ["signoff/dpd_engine_1g6.limits.toml", "signoff/dpd_engine_shared.toml", "signoff/feed/dpd_engine_1g6.toml"]
name = "dpd_engine_1g6"
design = "design-1g6.json"
patience = 3

# RELEASE 2.1: THE 1.6 GHZ GRADE
# A new layout of the release 1.2 function, with the mends at the ports
# that release 2.0 lacks, at 625 ps (architecture, section 1.6 GHz grade),
# built from the ECO 1 copy of the RTL with the grade's own patch (make
# 1g6-sources) in the slot of the 1.45 GHz product, routed and then taken
# through the leakage stage of release 1.3 (make 1g6-leak).
[files]
synth = "build/synth/1g6/dpd_engine.v"
def = "build/flow-1g6leak/final/dpd_engine.def"
gds = "build/flow-1g6leak/final/dpd_engine.gds"

# MODES
# The grade's functional constraints set the 625 ps clock; shift mode is the
# product's.
[[mode]]
name = "func"
sdc = ["constraints/1g6/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PROJECT FAULTS
# The product's two faults, planted in rtl/ of the copy; the grade's sources
# are made again from there (ECO 1 patch, then the grade's patch) before the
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
# Either grade drops into the same chip-top floorplan: the die, every pin's
# position, layer and order are those of release 1.2, whose frame
# (scripts/def_frame.py) stands in views/release-1.2.
[frozen]
start = "views/release-1.2/dpd_engine_frame.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes the slot of the 1.45 GHz product; placement, tree, the grid below M7 and routing are new"

# The faster grade does not spend the ISP's leakage budget: at most release
# 1.2's standard-cell leakage at SS.
[[goal]]
figure = "leakage_power_mw"
max = 1.347

# NETLIST STRUCTURE
[[allow]]
what = "constant_output"
names = ["out_data[27]", "out_data[28]", "out_data[29]", "out_data[30]", "out_data[31]"]
reason = "bits 31 to 27 of the output beat are zero by the specification"

# HAND-OFF VIEWS
# Release 2.1's views stand beside those of the earlier releases.
[[rebuilt]]
committed = "views/release-2.1/dpd_engine.lef"
built = "build/handoff-1g6leak/dpd_engine.lef"

[[rebuilt]]
committed = "views/release-2.1/dpd_engine_ss.lib"
built = "build/handoff-1g6leak/dpd_engine_ss.lib"

[[rebuilt]]
committed = "views/release-2.1/dpd_engine_tt.lib"
built = "build/handoff-1g6leak/dpd_engine_tt.lib"

[[rebuilt]]
committed = "views/release-2.1/dpd_engine_ff.lib"
built = "build/handoff-1g6leak/dpd_engine_ff.lib"

[[rebuilt]]
committed = "views/release-2.1/dpd_engine_scan_chains.txt"
built = "build/handoff-1g6leak/dpd_engine_scan_chains.txt"
