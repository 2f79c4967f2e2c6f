# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# PLACE AND ROUTE
PNR_EXE := /usr/local/bin/laypnr

# SIMULATION AND EQUIVALENCE
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesize OUT_DIR SDC SOURCES
synthesize = KIT_DIR=$(KIT_DIR) $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3)
