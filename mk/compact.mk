# THE COMPACT DERIVATIVE (RELEASE 3.1)
# A new layout of the release 1.2 function at 1.45 GHz in the 266.06 x
# 182.52 um slot of the cost-down chip. It builds from the grade's sources
# (build/1g6/src, made by make 1g6-sources) with the product's constraints,
# its own flow settings (flow/config_compact.mk) and the variant compact.
# The leakage stage of release 1.3 follows on the routed layout (variant
# compactleak), and release 3.1 is that stage's layout after its two ECOs.
CMP_RESULTS := $(WORK_HOME)/results/asap7/dpd_engine/compact
CMP_LOGS := $(WORK_HOME)/logs/asap7/dpd_engine/compact
CMP_FINAL := build/flow-compact/final
CMP_HANDOFF := build/handoff-compact
CMP_CONFIG := signoff/dpd_engine_compact.toml
# Release 1.2's pins, which flow/pins_compact.tcl moves onto the narrower die.
CMP_RELEASE_PINS := $(CURDIR)/$(SLOT_PINS)
RELEASE_PINS ?=
export RELEASE_PINS
LEAK_REPAIR_ROUNDS ?=
export LEAK_REPAIR_ROUNDS
CMP_VARS := VARIANT=compact CONFIG=flow/config_compact.mk SDC_DIR=constraints FINAL=$(CMP_FINAL) \
	HANDOFF=$(CMP_HANDOFF) SYNTH_SOURCES="$(G16_SYNTH_SOURCES)" PIN_PLACEMENT=$(CURDIR)/flow/pins_compact.tcl \
	RELEASE_PINS=$(CMP_RELEASE_PINS) MACRO_SCRIPTS=flow/macro_place_compact.tcl GRID_SCRIPTS=flow/pdn_compact.tcl \
	CTS_SCRIPTS=flow/cts_compact.tcl

.PHONY: compact-synth compact-floorplan compact-place compact-grt compact compact-leak-stage compact-leak \
	compact-leak-settle compact-views compact-release-views compact-equiv compact-signoff

compact-synth: 1g6-sources
	$(MAKE) --no-print-directory $(CMP_VARS) synth

compact-floorplan: compact-synth stack libs $(CMP_RELEASE_PINS)
	$(MAKE) --no-print-directory $(CMP_VARS) floorplan

# Placement with the trial route and placed timing report.
compact-place: compact-synth stack libs $(CMP_RELEASE_PINS)
	$(MAKE) --no-print-directory $(CMP_VARS) congestion

compact-grt: compact-synth stack libs $(CMP_RELEASE_PINS)
	$(MAKE) --no-print-directory $(CMP_VARS) groute

compact: compact-synth stack libs $(CMP_RELEASE_PINS)
	$(MAKE) --no-print-directory $(CMP_VARS) final

# LEAKAGE RECOVERY
# The release 1.3 stage on the routed layout with the product's constraints.
# Its guards are taken from its start (design review case 28). Its first
# batches break more paths than on release 1.2, so the rounds of giving back
# are bounded at 300 instead of 60.
CMP_LEAK_RESULTS := $(WORK_HOME)/results/asap7/dpd_engine/compactleak
CMP_LEAK_FINAL := build/flow-compactleak/final
CMP_LEAK_HANDOFF := build/handoff-compactleak
CMP_LEAK_VARS := VARIANT=compactleak CONFIG=flow/config_compact.mk SDC_DIR=constraints CELL_VTS="L SL R" \
	FINAL=$(CMP_LEAK_FINAL) HANDOFF=$(CMP_LEAK_HANDOFF) LEAK_START=$(CMP_RESULTS) LEAK_ROUNDS=8 LEAK_REPAIR_ROUNDS=300 \
	LEAK_START_DEF=$(CMP_FINAL)/dpd_engine.def \
	LEAK_INPUTS="$(CMP_FINAL)/dpd_engine.def flow/leakage_swap.tcl flow/extract_routed.tcl flow/extract.tcl \
		flow/cell_libs.tcl flow/cell_classes.tcl constraints/func.sdc constraints/shift.sdc"

compact-leak-stage: compact
	$(MAKE) --no-print-directory $(CMP_LEAK_VARS) leak-stage

compact-leak-settle:
	$(MAKE) --no-print-directory $(CMP_LEAK_VARS) leak-settle

# The tree's leaf swap to LVT (flow/cts_compact.tcl) also takes buffers
# named as leaves that drive other buffers, so clk pins can arrive over the
# 380 ps insertion limit. Clock buffers on the late pins' paths take the SLVT
# flavour until every pin is 4 ps under the limit on the flow's extraction
# (flow/eco_clock_vt.tcl), which changes no wire.
compact-leak: compact-leak-stage
	$(MAKE) --no-print-directory $(CMP_LEAK_VARS) compact-clock-eco
	$(MAKE) --no-print-directory $(CMP_LEAK_VARS) leak-route

# The slew ECO of release 3.1's layout before the queue-drop mend: the
# driver of a pin over its slew limit at SS takes the SLVT flavour. The
# current layout has no such pin, so the build does not run it; it serves
# that layout at commit 9962fd9.
.PHONY: compact-slew-eco
compact-slew-eco:
	$(call layout_script,flow/eco_slew.tcl,$(LOGS)/6_eco_slew.log,CELL_VTS="L SL R" SDC_DIR=$(SDC_DIR) \
		SPEF=$(RESULTS)/leak_start.spef) || (tail -5 $(LOGS)/6_eco_slew.log; false)
	grep "^eco_slew:" $(LOGS)/6_eco_slew.log

.PHONY: compact-clock-eco
compact-clock-eco:
	$(call layout_script,flow/eco_clock_vt.tcl,$(LOGS)/6_eco_clock_vt.log,CELL_VTS="L SL R" SDC_DIR=$(SDC_DIR) \
		FLOW_CONFIG=$(CONFIG) ECO_MARGIN=4 SPEF=$(RESULTS)/leak_start.spef CLOCK_SPEF=$(CMP_RESULTS)/6_final.spef \
		OUT_DB=$(RESULTS)/6_1_fill.odb) || (tail -5 $(LOGS)/6_eco_clock_vt.log; false)
	grep "^eco_clock_vt:" $(LOGS)/6_eco_clock_vt.log | grep -v " -> "

compact-views: compact-leak $(SLOW_MACRO_LIBS) $(FAST_MACRO_LIBS)
	$(MAKE) --no-print-directory $(CMP_LEAK_VARS) write-views

compact-release-views: compact-views
	mkdir -p views/release-3.1
	cp $(VIEWS:%=$(CMP_LEAK_HANDOFF)/%) views/release-3.1/

# Release 3.1's routed netlist against the grade's sources at the product's
# constraints, by the checker of CI.
compact-equiv: compact-synth
	$(MAKE) --no-print-directory $(CMP_VARS) EQUIV_NETLIST=$(CMP_LEAK_RESULTS)/6_final.v EQUIV_VTS="L SL R" equiv

# OWN DROP ESTIMATE
# The estimate reads 1.3 to 1.4 times sign-off, so it is calibrated on the
# first routed and swapped layout and judges changes, not the limit.
.PHONY: compact-ir-estimate compact-leak-ir-estimate
compact-ir-estimate:
	$(MAKE) --no-print-directory $(CMP_VARS) ir-estimate

compact-leak-ir-estimate:
	$(MAKE) --no-print-directory $(CMP_LEAK_VARS) ir-estimate

# Timing at SS, leakage by class (the tree apart) and SLVT share of a saved
# stage of the derivative (flow/stage_report.tcl).
.PHONY: compact-stage-report compact-leak-stage-report
compact-stage-report:
	$(MAKE) --no-print-directory $(CMP_VARS) stage-report

compact-leak-stage-report:
	$(MAKE) --no-print-directory $(CMP_LEAK_VARS) STAGE_REPORT=6_final \
		STAGE_PARASITICS=$(CMP_LEAK_RESULTS)/leak_start.spef stage-report

# SIGN-OFF OF RELEASE 3.1
# Views, the sign-off configuration and the own checks on release 3.1's
# layout. CMP_SIGNOFF_FLAGS=--record renews its row of runs/signoff.csv.
CMP_SIGNOFF_FLAGS ?=
.PHONY: compact-signoff
compact-signoff: compact-synth compact-views
	status=0; \
	signoff run $(CMP_CONFIG) $(CMP_SIGNOFF_FLAGS) --out build/so/compact-full || status=1; \
	$(MAKE) --no-print-directory -k compact-own-checks || status=1; \
	$(MAKE) --no-print-directory compact-port-spread-check || status=1; \
	$(MAKE) --no-print-directory feed-check-compact || status=1; \
	exit $$status

# Clock insertion at the port registers of each interface, one corner a
# session, on release 3.1 (integration notes).
.PHONY: compact-port-clocks compact-port-spread-check compact-port-spread-fail
compact-port-clocks:
	$(MAKE) --no-print-directory $(CMP_LEAK_VARS) HANDOFF=build/reports/compactleak/port_clocks port-clocks-report

# The port registers' arrivals within 5% of the period (34.5 ps) of the mean
# that the budgets count from, at SS, TT and FF. The bad input is release
# 3.0's SS report with the pixel interface's farthest register 34.6 ps out.
CMP_PORT_CLOCKS := $(WORK_HOME)/reports/asap7/dpd_engine/compactleak
compact-port-spread-check: compact-port-clocks
	python3 scripts/check_port_spread.py 689.6 $(foreach corner,SS TT FF,$(CMP_PORT_CLOCKS)/port_clocks_$(corner).txt)

compact-port-spread-fail:
	if python3 scripts/check_port_spread.py 689.6 tests/cases/port_spread/port_clocks_over.txt; then \
		echo "compact-port-spread-fail: the check passed a register 34.6 ps from the mean"; exit 1; fi
	echo "compact-port-spread-fail: the check failed on its bad input, as it must"

# Hold buffers by class, SRAM paths, clock arrivals and the worst paths of
# release 3.1 on the parasitics of its last sign-off run.
.PHONY: compact-closure-reports
compact-closure-reports:
	$(MAKE) --no-print-directory $(CMP_LEAK_VARS) SIGNOFF_SPEF=build/so/compact-full/parasitics closure-reports
