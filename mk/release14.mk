# RELEASE 1.4: THE 1.45 GHZ PRODUCT, LAID OUT AGAIN
# A new layout of the release 1.2 function with the mends at the ports, in
# the product's slot. It builds from the ECO 1 copy of the RTL with the
# product's constraints and flow settings, places every pin as release 1.2
# has it (views/release-1.2/dpd_engine_pins.tcl), and is then taken through
# the leakage stage of release 1.3 (variant r14leak).
R14_RESULTS := $(WORK_HOME)/results/asap7/dpd_engine/r14
R14_FINAL := build/flow-r14/final
R14_HANDOFF := build/handoff-r14
R14_CONFIG := signoff/dpd_engine_r14.toml
R14_VARS := VARIANT=r14 FINAL=$(R14_FINAL) HANDOFF=$(R14_HANDOFF) SYNTH_SOURCES="$(ECO1_SYNTH_SOURCES)" \
	PIN_PLACEMENT=$(CURDIR)/$(SLOT_PINS)
R14_SIGNOFF_FLAGS ?=

.PHONY: r14-synth r14-place r14-grt r14 r14-stage-report

r14-synth: eco1-sources
	$(MAKE) --no-print-directory $(R14_VARS) synth

# Placement with the trial route and placed timing report.
r14-place: r14-synth stack libs
	$(MAKE) --no-print-directory $(R14_VARS) congestion

r14-grt: r14-synth stack libs
	$(MAKE) --no-print-directory $(R14_VARS) groute

r14: r14-synth stack libs
	$(MAKE) --no-print-directory $(R14_VARS) final

r14-stage-report:
	$(MAKE) --no-print-directory $(R14_VARS) stage-report

# LEAKAGE RECOVERY
# The release 1.3 stage on the routed layout, with its guards taken from its
# start (design review, case 28).
R14_LEAK_RESULTS := $(WORK_HOME)/results/asap7/dpd_engine/r14leak
R14_LEAK_FINAL := build/flow-r14leak/final
R14_LEAK_HANDOFF := build/handoff-r14leak
R14_LEAK_VARS := VARIANT=r14leak CELL_VTS="L SL R" FINAL=$(R14_LEAK_FINAL) HANDOFF=$(R14_LEAK_HANDOFF) \
	LEAK_START=$(R14_RESULTS) LEAK_ROUNDS=8 LEAK_START_DEF=$(R14_FINAL)/dpd_engine.def \
	LEAK_INPUTS="$(R14_FINAL)/dpd_engine.def flow/leakage_swap.tcl flow/extract_routed.tcl flow/extract.tcl \
		flow/cell_libs.tcl flow/cell_classes.tcl constraints/func.sdc constraints/shift.sdc"

.PHONY: r14-leak-stage r14-leak-settle r14-leak r14-leak-stage-report

r14-leak-stage: r14
	$(MAKE) --no-print-directory $(R14_LEAK_VARS) leak-stage

r14-leak-settle:
	$(MAKE) --no-print-directory $(R14_LEAK_VARS) leak-settle

r14-leak: r14-leak-stage
	$(MAKE) --no-print-directory $(R14_LEAK_VARS) leak-route

r14-leak-stage-report:
	$(MAKE) --no-print-directory $(R14_LEAK_VARS) STAGE_REPORT=6_final \
		STAGE_PARASITICS=$(R14_LEAK_RESULTS)/leak_start.spef stage-report

# VIEWS, CHECKS AND SIGN-OFF
.PHONY: r14-views r14-release-views r14-own-checks r14-m7-check r14-lef-check r14-signoff r14-equiv \
	r14-port-clocks r14-closure-reports

r14-views: r14-leak $(SLOW_MACRO_LIBS) $(FAST_MACRO_LIBS)
	$(MAKE) --no-print-directory $(R14_LEAK_VARS) write-views

r14-release-views: r14-views
	mkdir -p views/release-1.4
	cp $(VIEWS:%=$(R14_LEAK_HANDOFF)/%) views/release-1.4/

# The M7 straps, which the chip top feeds, and the LEF's pins equal release 1.2's.
r14-m7-check:
	python3 scripts/check_m7_straps.py $(R14_LEAK_FINAL)/dpd_engine.def $(SLOT_FRAME)

r14-lef-check:
	python3 scripts/compare_lef_pins.py views/release-1.4/dpd_engine.lef views/release-1.2/dpd_engine.lef

# Placement is that of the routed layout, filler aside.
r14-own-checks:
	$(MAKE) --no-print-directory -k $(R14_LEAK_VARS) PLACE_CHECK_DEF=$(R14_LEAK_RESULTS)/6_final.def \
		scan-sim slvt-check layout-check insertion-check place-check r14-m7-check r14-lef-check

r14-signoff: r14-synth r14-views
	status=0; \
	signoff run $(R14_CONFIG) $(R14_SIGNOFF_FLAGS) --out build/so/r14-full || status=1; \
	$(MAKE) --no-print-directory -k r14-own-checks || status=1; \
	$(MAKE) --no-print-directory feed-check-dpd_engine_r14 || status=1; \
	exit $$status

# Release 1.4's routed netlist against its sources, by the checker of CI.
r14-equiv: r14-synth
	$(MAKE) --no-print-directory $(R14_VARS) EQUIV_NETLIST=$(R14_LEAK_RESULTS)/6_final.v EQUIV_VTS="L SL R" equiv

# Clock insertion at the port registers of each interface, one corner a
# session (integration notes).
r14-port-clocks:
	$(MAKE) --no-print-directory $(R14_LEAK_VARS) HANDOFF=build/reports/r14leak/port_clocks port-clocks-report

r14-closure-reports:
	$(MAKE) --no-print-directory $(R14_LEAK_VARS) SIGNOFF_SPEF=build/so/r14-full/parasitics closure-reports
