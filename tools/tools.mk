# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# PLACE AND ROUTE
PNR_EXE := /usr/local/bin/laypnr

# SIMULATION AND EQUIVALENCE
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesize OUT_DIR SDC SOURCES
synthesize = KIT_DIR=$(KIT_DIR) $(SYNTH_DEFINES) $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3)

# synth_notes LOG: the timing notes of a synthesis run
synth_notes = grep -h "FLOW-040\|FLOW-042" $(1) || true

# extract_script SCRIPT LOG VARIABLES: a parasitic extraction by OpenROAD
# itself, as sign-off runs it. On the routed release 1.2 layout the layout
# tool's own extractor gave about 12% more capacitance than sign-off's, with
# the same rules and cut resistances (tools/logs/leakage.txt), so the
# leakage recovery reads this one.
EXTRACT_EXE := openroad
extract_script = env $(3) PROJECT_ROOT=$(CURDIR) KIT_DIR=$(CURDIR)/$(KIT_DIR) $(PIN) $(EXTRACT_EXE) -threads 8 -exit -no_splash $(1) > $(2) 2>&1

# layout_script SCRIPT LOG VARIABLES: one layout session on a saved database
layout_script = env $(3) PROJECT_ROOT=$(CURDIR) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(CURDIR)/$(KIT_DIR)/asap7 \
	KIT_DIR=$(CURDIR)/$(KIT_DIR) $(PIN) $(PNR_EXE) -threads 8 -exit $(1) > $(2) 2>&1

# simulate_netlist FILE_LIST TOP LOG: a gate-level run from X, without timing
simulate_netlist = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 -nospecify > $(3) 2>&1 || (tail -20 $(3); false)

# route_ready LOG: fails where the last global route left an edge without a free track
route_ready = last=$$(grep "GRT-9010" $(1) | tail -1); \
	[ -z "$$last" ] || echo "$$last" | grep -q "all have free tracks" || (echo "global route overflows: $$last"; false)

# route_clean LOG: fails where the last detailed route left violations (DRT-0199)
route_clean = last=$$(grep "DRT-0199" $(1) | tail -1); \
	echo "$$last" | grep -q "violations = 0\.$$" || (echo "router violations left: $$last"; false)

# ir_summary LOG: the drop lines of a supply grid analysis
ir_summary = grep "Worstcase IR drop\|Percentage drop" $(1)
