# THE 1.6 GHZ GRADE (RELEASE 2.0)
# A new layout of the release 1.2 function at 625 ps in the slot of the
# 1.45 GHz product. rtl/ stays frozen for releases 1.1 to 1.3; the grade's
# sources are the ECO 1 copy of the RTL (build/eco1/src/rtl) with the
# grade's own patch of timing changes applied, built under build/1g6/src.
# Its constraints lie in constraints/1g6, its flow settings in
# flow/config_1g6.mk, and its flow runs as the variant 1g6.
G16_DIR := build/1g6
G16_SRC := $(G16_DIR)/src
G16_PATCH := eco/grade_1g6.patch
G16_SYNTH_SOURCES := $(patsubst rtl/%,$(G16_SRC)/rtl/%,$(wildcard rtl/*.v))
G16_RESULTS := $(WORK_HOME)/results/asap7/dpd_engine/1g6
G16_FINAL := build/flow-1g6/final
G16_HANDOFF := build/handoff-1g6
G16_CONFIG := signoff/dpd_engine_1g6.toml
# The pins are placed as release 1.2 has them.
G16_PINS := $(SLOT_PINS)
G16_VARS := VARIANT=1g6 CONFIG=flow/config_1g6.mk SDC_DIR=constraints/1g6 FINAL=$(G16_FINAL) ROUTE_SCRIPTS=flow/pdn_east_m6.tcl \
	HANDOFF=$(G16_HANDOFF) SYNTH_SOURCES="$(G16_SYNTH_SOURCES)" PIN_PLACEMENT=$(CURDIR)/$(G16_PINS)
G16_SIGNOFF_FLAGS ?=
# SRAM power at 1.6 GHz (W), as the grade's limits give it, for the drop estimate.
G16_MACRO_POWER := fakeram_256x128 1.66e-3 fakeram_256x64 1.11e-3 fakeram7_256x32 0.67e-3
export MACRO_POWER = $(if $(filter 1g6,$(VARIANT)),$(G16_MACRO_POWER))

.PHONY: 1g6-sources 1g6-synth 1g6-place 1g6-grt 1g6 1g6-views 1g6-own-checks 1g6-signoff 1g6-equiv \
	1g6-release-views 1g6-unit sdc-check m7-check lef-check checks-fail 1g6-port-clocks

# The copy is judged by content, as the ECO 1 copy is (mk/eco1_function.mk).
1g6-sources: eco1-sources
	@inputs=$$($(call eco1_sum,$(G16_PATCH) $(ECO1_SRC)/rtl)); \
	copy=$$(test -d $(G16_SRC) && cd $(G16_SRC) && $(call eco1_sum,.)); \
	if [ "$$inputs $$copy" = "$$(cat $(G16_SRC)/.stamp 2>/dev/null)" ]; then \
		echo "1g6-sources: $(G16_SRC) is up to date"; exit 0; \
	fi; \
	rm -rf $(G16_SRC).new; \
	mkdir -p $(G16_SRC).new; \
	cp -r $(ECO1_SRC)/rtl $(G16_SRC).new/; \
	if ! patch -d $(G16_SRC).new -p1 -F0 -s --no-backup-if-mismatch < $(G16_PATCH); then \
		rm -rf $(G16_SRC).new $(G16_SRC); echo "1g6-sources: $(G16_PATCH) does not apply"; exit 1; \
	fi; \
	copy=$$(cd $(G16_SRC).new && $(call eco1_sum,.)); \
	echo "$$inputs $$copy" > $(G16_SRC).new/.stamp; \
	mkdir -p $(G16_SRC); \
	rsync -rc --delete $(G16_SRC).new/ $(G16_SRC)/ || exit 1; \
	rm -rf $(G16_SRC).new; \
	echo "1g6-sources: $(G16_PATCH) applied in $(G16_SRC)"

# The grade's constraints differ from the 1.45 GHz product's only in the
# core clock section.
SDC_CHECK_FILE ?= constraints/1g6/func.sdc
sdc-check:
	@mkdir -p $(G16_DIR)
	@sed '/^# CORE CLOCK/,/^$$/d' constraints/func.sdc > $(G16_DIR)/sdc_product.txt
	@sed '/^# CORE CLOCK/,/^$$/d' $(SDC_CHECK_FILE) > $(G16_DIR)/sdc_grade.txt
	@grep -q "^set clk_period 625.0$$" $(SDC_CHECK_FILE) || (echo "sdc-check: $(SDC_CHECK_FILE) does not set the period to 625 ps"; false)
	@diff $(G16_DIR)/sdc_product.txt $(G16_DIR)/sdc_grade.txt \
		&& echo "sdc-check: $(SDC_CHECK_FILE) differs from constraints/func.sdc only in its core clock" \
		|| (echo "sdc-check: $(SDC_CHECK_FILE) differs outside its core clock"; false)

1g6-synth: 1g6-sources
	$(MAKE) --no-print-directory $(G16_VARS) synth

# Synthesis and placement with the trial route and placed timing report.
1g6-place: 1g6-synth stack libs $(G16_PINS)
	$(MAKE) --no-print-directory $(G16_VARS) congestion

# Through global route, where a layout is judged before detailed routing.
1g6-grt: 1g6-synth stack libs $(G16_PINS)
	$(MAKE) --no-print-directory $(G16_VARS) groute

1g6: 1g6-synth stack libs $(G16_PINS)
	$(MAKE) --no-print-directory $(G16_VARS) final
	$(MAKE) --no-print-directory $(G16_VARS) 1g6-route-eco

# A buffer that drives a pin over its slew limit at SS on the parasitics
# that sign-off extracts takes a larger size, and its nets are routed again
# (flow/eco_slew_route.tcl); the flow's final report and GDS then follow.
# The stamp holds the checksum of the final DEF that the ECO left, so its own
# output does not run it again.
.PHONY: 1g6-route-eco
1g6-route-eco:
	stamp=$$(sha256sum $(FINAL)/dpd_engine.def | cut -c1-64); \
	if [ "$$stamp" = "$$(cat $(RESULTS)/eco_route.stamp 2>/dev/null)" ]; then \
		echo "1g6-route-eco: $(FINAL)/dpd_engine.def is the ECO's own output"; exit 0; \
	fi; \
	rm -f $(RESULTS)/eco_route.stamp; \
	$(call extract_script,flow/extract_routed.tcl,$(LOGS)/6_eco_extract.log,DEF=$(CURDIR)/$(FINAL)/dpd_engine.def \
		SPEF=$(RESULTS)/eco_start.spef) || { tail -5 $(LOGS)/6_eco_extract.log; exit 1; }; \
	$(call layout_script,flow/eco_slew_route.tcl,$(LOGS)/6_eco_slew_route.log,SDC_DIR=$(SDC_DIR) \
		SPEF=$(RESULTS)/eco_start.spef) || { tail -5 $(LOGS)/6_eco_slew_route.log; exit 1; }; \
	grep "^eco_slew_route:" $(LOGS)/6_eco_slew_route.log; \
	if ! grep -q "^eco_slew_route: nothing to change" $(LOGS)/6_eco_slew_route.log; then \
		$(ORFS) do-6_report do-gds && \
		cp $(RESULTS)/6_final.def $(FINAL)/dpd_engine.def && \
		cp $(RESULTS)/6_final.gds $(FINAL)/dpd_engine.gds && \
		cp $(RESULTS)/6_final.v $(FINAL)/dpd_engine.v || exit 1; \
	fi; \
	sha256sum $(FINAL)/dpd_engine.def | cut -c1-64 > $(RESULTS)/eco_route.stamp

# Release 2.0 is the grade's routed layout after the leakage stage (below):
# its views, own checks, equivalence proof and sign-off read that layout.
1g6-views: 1g6-leak $(SLOW_MACRO_LIBS) $(FAST_MACRO_LIBS)
	$(MAKE) --no-print-directory $(G16_LEAK_VARS) write-views

1g6-release-views: 1g6-views
	mkdir -p views/release-2.1
	cp $(VIEWS:%=$(G16_LEAK_HANDOFF)/%) views/release-2.1/

# Placement is that of the routed layout, filler aside.
1g6-own-checks:
	$(MAKE) --no-print-directory -k $(G16_LEAK_VARS) PLACE_CHECK_DEF=$(G16_LEAK_RESULTS)/6_final.def \
		scan-sim slvt-check layout-check insertion-check place-check m7-check lef-check

# Clock insertion at the port registers of each interface, one corner a
# session, on release 2.0 (integration notes).
1g6-port-clocks:
	$(MAKE) --no-print-directory $(G16_LEAK_VARS) HANDOFF=build/reports/1g6leak/port_clocks port-clocks-report

# The hand-off LEF's pins equal release 1.2's.
lef-check:
	python3 scripts/compare_lef_pins.py views/release-2.1/dpd_engine.lef views/release-1.2/dpd_engine.lef

# The M7 straps, which the chip top feeds, equal those of release 1.2.
m7-check:
	python3 scripts/check_m7_straps.py $(G16_LEAK_FINAL)/dpd_engine.def $(SLOT_FRAME)

# The checks of this file on a bad input: one M7 stripe moved, an input
# budget changed outside the core clock, and one pin moved. Each must fail.
checks-fail:
	mkdir -p $(G16_DIR)
	sed '0,/NEW M7 544 + SHAPE STRIPE ( \([0-9]*\) /s//NEW M7 544 + SHAPE STRIPE ( 1\1 /' $(SLOT_FRAME) > $(G16_DIR)/m7_bad.def
	if python3 scripts/check_m7_straps.py $(G16_DIR)/m7_bad.def $(SLOT_FRAME); then \
		echo "checks-fail: the M7 check passed a moved stripe"; exit 1; fi
	sed 's/-max 280 $$stream_inputs/-max 270 $$stream_inputs/' constraints/1g6/func.sdc > $(G16_DIR)/func_bad.sdc
	if $(MAKE) --no-print-directory sdc-check SDC_CHECK_FILE=$(G16_DIR)/func_bad.sdc; then \
		echo "checks-fail: the SDC check passed a changed budget"; exit 1; fi
	sed '0,/RECT  0 96.864 0.084 96.888/s//RECT  0 96.960 0.084 96.984/' views/release-2.1/dpd_engine.lef > $(G16_DIR)/lef_bad.lef
	if python3 scripts/compare_lef_pins.py $(G16_DIR)/lef_bad.lef views/release-1.2/dpd_engine.lef; then \
		echo "checks-fail: the LEF check passed a moved pin"; exit 1; fi
	echo "checks-fail: the three checks failed on their bad inputs, as they must"

1g6-signoff: 1g6-synth 1g6-views
	status=0; \
	signoff run $(G16_CONFIG) $(G16_SIGNOFF_FLAGS) --out build/so/1g6-full || status=1; \
	$(MAKE) --no-print-directory -k 1g6-own-checks || status=1; \
	$(MAKE) --no-print-directory feed-check-dpd_engine_1g6 || status=1; \
	exit $$status

# Release 2.0's routed netlist against the grade's sources, by the checker of CI.
1g6-equiv: 1g6-synth
	$(MAKE) --no-print-directory $(G16_VARS) EQUIV_NETLIST=$(G16_LEAK_RESULTS)/6_final.v EQUIV_VTS="L SL R" equiv

# UNIT TESTBENCHES
# The ECO 1 copy's unit benches on the grade's RTL, at both lane counts.
G16_UNIT_DIR := $(G16_DIR)/unit
1g6-unit: 1g6-sources
	rm -rf $(G16_UNIT_DIR)
	mkdir -p $(G16_UNIT_DIR)
	ls $(G16_SRC)/rtl/*.v $(ECO1_SRC)/tb/models/*.v > $(G16_UNIT_DIR)/design.f
	@passed=0; failed=0; \
	for lanes in $(UNIT_LANES); do \
		for bench in $$(cd $(ECO1_SRC)/tb/unit && ls *_tb.sv | sed 's/\.sv$$//'); do \
			cp $(G16_UNIT_DIR)/design.f $(G16_UNIT_DIR)/$$bench.f; \
			echo $(ECO1_SRC)/tb/unit/$$bench.sv >> $(G16_UNIT_DIR)/$$bench.f; \
			log=$(G16_UNIT_DIR)/$${bench}_lanes$$lanes.log; \
			if { $(call simulate_unit,$(G16_UNIT_DIR)/$$bench.f,$$bench,$$lanes,$$log); } && grep -q "UNIT PASS" $$log; then \
				echo "PASS $$bench lanes=$$lanes"; passed=$$((passed + 1)); \
			else \
				echo "FAIL $$bench lanes=$$lanes ($$log)"; failed=$$((failed + 1)); \
			fi; \
		done; \
	done; \
	echo "1g6-unit: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# LEAKAGE RECOVERY ON THE GRADE
# The release 1.3 stage (flow/leakage_swap.tcl) on the grade's routed layout,
# in the variant 1g6leak, with the grade's constraints. Its guards are taken
# from its start (design review case 28): at 625 ps many paths start under
# the 30 ps guard, and they keep their figures instead of stopping the stage.
# The port budgets count from the register nearest the mean clock arrival,
# which the swaps move, so the settle rounds may take more than three.
G16_LEAK_RESULTS := $(WORK_HOME)/results/asap7/dpd_engine/1g6leak
G16_LEAK_FINAL := build/flow-1g6leak/final
G16_LEAK_HANDOFF := build/handoff-1g6leak
G16_LEAK_VARS := VARIANT=1g6leak CONFIG=flow/config_1g6.mk SDC_DIR=constraints/1g6 CELL_VTS="L SL R" \
	FINAL=$(G16_LEAK_FINAL) HANDOFF=$(G16_LEAK_HANDOFF) LEAK_START=$(G16_RESULTS) LEAK_ROUNDS=8 \
	LEAK_START_DEF=$(G16_FINAL)/dpd_engine.def \
	LEAK_INPUTS="$(G16_FINAL)/dpd_engine.def flow/leakage_swap.tcl flow/extract_routed.tcl flow/extract.tcl \
		flow/cell_libs.tcl flow/cell_classes.tcl constraints/1g6/func.sdc constraints/shift.sdc flow/eco_setup_vt.tcl"

.PHONY: 1g6-leak-stage 1g6-leak 1g6-leak-settle

1g6-leak-stage: 1g6
	$(MAKE) --no-print-directory $(G16_LEAK_VARS) leak-stage

# The settle rounds again on the swapped database that a stopped stage left.
1g6-leak-settle:
	$(MAKE) --no-print-directory $(G16_LEAK_VARS) leak-settle

# The leakage stage leaves a path end under its guard that it finds at its
# start at its figure. The cells on the path ends under 1 ps at SS then take
# faster flavours (flow/eco_setup_vt.tcl), which changes no wire, and the
# hold paths through them are checked at FF and TT in both modes.
1g6-leak: 1g6-leak-stage
	$(MAKE) --no-print-directory $(G16_LEAK_VARS) 1g6-setup-eco
	$(MAKE) --no-print-directory $(G16_LEAK_VARS) leak-route

# The stamp holds the checksum of the database that the ECO wrote, so a new
# swapped database from the leakage stage runs it again and its own output
# does not; the script is an input of the leakage stage, so a change to it
# runs both again. The target of 1 ps and the hold floor of 9.7 ps are the leakage
# stage's timer margin and hold floor.
G16_ECO_SESSION = CELL_VTS="L SL R" SDC_DIR=$(SDC_DIR) SPEF=$(RESULTS)/leak_start.spef \
	DB=$(RESULTS)/6_1_fill.odb SWAPS=$(RESULTS)/eco_setup_swaps.tsv
.PHONY: 1g6-setup-eco
1g6-setup-eco:
	stamp=$$(sha256sum $(RESULTS)/6_1_fill.odb | cut -c1-64); \
	if [ "$$stamp" = "$$(cat $(RESULTS)/eco_setup.stamp 2>/dev/null)" ]; then \
		echo "1g6-setup-eco: $(RESULTS)/6_1_fill.odb is the ECO's own output"; exit 0; \
	fi; \
	rm -f $(RESULTS)/eco_setup.stamp $(RESULTS)/eco_setup_swaps.tsv; \
	$(call layout_script,flow/eco_setup_vt.tcl,$(LOGS)/6_eco_setup_vt.log,$(G16_ECO_SESSION) PHASE=swap CORNER=SS \
		MODE=func ECO_TARGET=1 OUT_DB=$(RESULTS)/eco_setup.odb) || { tail -5 $(LOGS)/6_eco_setup_vt.log; exit 1; }; \
	grep "^eco_setup_vt:" $(LOGS)/6_eco_setup_vt.log; \
	for step in func:FF shift:FF func:TT shift:TT; do \
		mode=$${step%:*}; corner=$${step#*:}; log=$(LOGS)/6_eco_setup_check_$${mode}_$$corner.log; \
		$(call layout_script,flow/eco_setup_vt.tcl,$$log,$(G16_ECO_SESSION) DB=$(RESULTS)/eco_setup.odb PHASE=check \
			CORNER=$$corner MODE=$$mode HOLD_FLOOR=9.7) || { tail -5 $$log; exit 1; }; \
		grep "^eco_setup_vt:" $$log; \
	done; \
	mv $(RESULTS)/eco_setup.odb $(RESULTS)/6_1_fill.odb && \
	sha256sum $(RESULTS)/6_1_fill.odb | cut -c1-64 > $(RESULTS)/eco_setup.stamp

# FOUR-STATE RESET CHECK
# The four-state reset bench on the grade's RTL.
G16_RESET_X_DIR := $(G16_DIR)/reset_x
.PHONY: 1g6-reset-x
1g6-reset-x: 1g6-sources
	mkdir -p $(G16_RESET_X_DIR)
	ls $(G16_SRC)/rtl/*.v $(ECO1_SRC)/tb/models/*.v > $(G16_RESET_X_DIR)/files.f
	echo $(ECO1_SRC)/tb/dpd_reset_x_tb.sv >> $(G16_RESET_X_DIR)/files.f
	$(call simulate_four_state,$(G16_RESET_X_DIR)/files.f,dpd_reset_x_tb,$(G16_RESET_X_DIR)/run.log)
	grep -q "RESET-X PASS" $(G16_RESET_X_DIR)/run.log
