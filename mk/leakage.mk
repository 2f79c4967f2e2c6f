# RELEASE 1.3: LEAKAGE RECOVERY ON THE ROUTED RELEASE 1.2 LAYOUT
# The stage's own targets (leak-stage, leak-swap, leak-settle, leak-route)
# serve releases 1.4, 2.1 and 3.1 through their variables. The targets of
# release 1.3 itself (leak and those that read its layout) build at commit
# ecb4ddc, with ECO 1 (mk/eco1_layout.mk).
# Threshold-voltage swaps in place (flow/leakage_swap.tcl) in a flow variant
# of its own, then the flow's final report and GDS steps with the RVT views
# loaded beside L and SL. Releases 1.1 and 1.2 are rebuilt as before: only
# the steps below set CELL_VTS and the flow's flavour list.
LEAK_START := $(WORK_HOME)/results/asap7/dpd_engine/eco1
LEAK_START_DEF := build/flow-eco1/final/dpd_engine.def
LEAK_RESULTS := $(WORK_HOME)/results/asap7/dpd_engine/leak
LEAK_FINAL := build/flow-leak/final
LEAK_HANDOFF := build/handoff-leak
LEAK_CONFIG := signoff/dpd_engine_leak.toml
LEAK_VARS := VARIANT=leak FINAL=$(LEAK_FINAL) HANDOFF=$(LEAK_HANDOFF) CELL_VTS="L SL R"
LEAK_VTS := LVT SLVT RVT
# The swap is judged at SS in func. The six corners and modes, one a
# session, then give back what breaks a guard there, until one whole round
# gives back nothing: that round is the stage's closing check.
LEAK_CORNERS := func:FF shift:FF func:TT shift:TT shift:SS func:SS
LEAK_INPUTS := $(LEAK_START_DEF) flow/leakage_swap.tcl flow/extract_routed.tcl flow/extract.tcl flow/cell_libs.tcl \
	flow/cell_classes.tcl constraints/func.sdc constraints/shift.sdc $(MACRO_LIBS) $(SLOW_MACRO_LIBS) $(FAST_MACRO_LIBS)
export CELL_VTS

.PHONY: leak leak-route leak-stage leak-swap leak-settle leak-views leak-release-views leak-own-checks leak-signoff leak-equiv \
	leak-report leak-no-rvt leak-image

leak: eco1
	$(MAKE) --no-print-directory $(LEAK_VARS) leak-route

# The flow's report and GDS steps run again only for a new swapped database.
leak-route: leak-stage
	mkdir -p $(FINAL)
	stamp=$$(sha256sum $(RESULTS)/6_1_fill.odb | cut -c1-64); \
	if [ -f $(FINAL)/dpd_engine.gds ] && [ "$$stamp" = "$$(cat $(RESULTS)/6_final.stamp 2>/dev/null)" ]; then \
		echo "leak-route: $(FINAL) is up to date"; exit 0; \
	fi; \
	rm -f $(RESULTS)/6_final.stamp; \
	cp $(LEAK_START)/5_route.sdc $(LEAK_START)/scan_chains.txt $(RESULTS)/ && \
	cp $(LEAK_START)/6_1_fill.sdc $(RESULTS)/6_1_fill.sdc && \
	$(ORFS) ASAP7_USE_VT="$(LEAK_VTS)" do-6_final.sdc do-6_report do-gds && \
	cp $(RESULTS)/6_final.def $(FINAL)/dpd_engine.def && \
	cp $(RESULTS)/6_final.gds $(FINAL)/dpd_engine.gds && \
	cp $(RESULTS)/6_final.v $(FINAL)/dpd_engine.v && \
	echo $$stamp > $(RESULTS)/6_final.stamp

# The swapped database, redone when the content of its inputs changed.
leak-stage:
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(call restart,6_1_fill.odb,$(LEAK_INPUTS))
	test -f $(RESULTS)/6_1_fill.odb || $(MAKE) --no-print-directory leak-swap

# The parasitics of the release 1.2 layout as sign-off extracts them, the
# swap at SS, the other corners and modes, and the check of all six. The
# database becomes the stage's result only when every check passed.
LEAK_SESSION = PROJECT_ROOT=$(CURDIR) KIT_DIR=$(CURDIR)/$(KIT_DIR) SPEF=$(RESULTS)/leak_start.spef \
	SWAPS=$(RESULTS)/leakage_swaps.tsv NETLIST=$(RESULTS)/leak_swapped.v
leak-swap:
	rm -f $(RESULTS)/leak_swapped.odb $(RESULTS)/leakage_swaps.tsv
	$(call extract_script,flow/extract_routed.tcl,$(LOGS)/6_leak_extract.log,DEF=$(CURDIR)/$(LEAK_START_DEF) \
		SPEF=$(RESULTS)/leak_start.spef) || (tail -5 $(LOGS)/6_leak_extract.log; false)
	$(call layout_script,flow/leakage_swap.tcl,$(LOGS)/6_leak_swap.log,$(LEAK_SESSION) PHASE=swap MODE=func CORNER=SS \
		START_DB=$(LEAK_START)/6_final.odb OUT_DB=$(RESULTS)/leak_swapped.odb) || (tail -5 $(LOGS)/6_leak_swap.log; false)
	grep "^leakage:" $(LOGS)/6_leak_swap.log | grep -v " batch "
	$(MAKE) --no-print-directory leak-settle

# The settle rounds on the swapped database, until one round gives back
# nothing; LEAK_ROUNDS bounds them.
LEAK_ROUNDS ?= 3
leak-settle:
	for round in $$(seq 1 $(LEAK_ROUNDS)); do \
		given=0; \
		for step in $(LEAK_CORNERS); do \
			mode=$${step%:*}; corner=$${step#*:}; log=$(LOGS)/6_leak_settle_$${round}_$${mode}_$$corner.log; \
			$(call layout_script,flow/leakage_swap.tcl,$$log,$(LEAK_SESSION) PHASE=settle MODE=$$mode CORNER=$$corner \
				START_DB=$(RESULTS)/leak_swapped.odb OUT_DB=$(RESULTS)/leak_swapped.odb) || (tail -5 $$log; exit 1); \
			grep "given back\|worst setup" $$log; \
			given=$$((given + $$(sed -n 's/.*: \([0-9]*\) given back.*/\1/p' $$log))); \
		done; \
		if [ $$given -eq 0 ]; then break; fi; \
		if [ $$round -eq $(LEAK_ROUNDS) ]; then echo "leak-settle: swaps still given back after $(LEAK_ROUNDS) rounds"; exit 1; fi; \
	done
	mv $(RESULTS)/leak_swapped.odb $(RESULTS)/6_1_fill.odb

# The stop of design review case 24: with the RVT Liberty left out, the swap
# must stop on the first cell that has no Liberty cell at its corner.
leak-no-rvt:
	test -f $(LEAK_RESULTS)/leak_start.spef || (echo "leak-no-rvt: run make leak first"; false)
	if $(MAKE) --no-print-directory VARIANT=leak CELL_VTS="L SL" leak-no-rvt-run; then \
		echo "leak-no-rvt: the swap ran without the RVT Liberty"; false; \
	else \
		grep "has no Liberty cell" $(WORK_HOME)/logs/asap7/dpd_engine/leak/6_leak_no_rvt.log; \
	fi
leak-no-rvt-run:
	$(call layout_script,flow/leakage_swap.tcl,$(LOGS)/6_leak_no_rvt.log,$(LEAK_SESSION) PHASE=swap MODE=func CORNER=SS \
		START_DB=$(LEAK_START)/6_final.odb OUT_DB=$(RESULTS)/leak_no_rvt.odb SWAPS=$(RESULTS)/leak_no_rvt.tsv)

leak-views: leak $(SLOW_MACRO_LIBS) $(FAST_MACRO_LIBS)
	$(MAKE) --no-print-directory $(LEAK_VARS) write-views

leak-release-views: leak-views
	mkdir -p views/release-1.3
	cp $(VIEWS:%=$(LEAK_HANDOFF)/%) views/release-1.3/

# The project's own checks on the swapped layout.
leak-own-checks:
	$(MAKE) --no-print-directory -k $(LEAK_VARS) PLACE_CHECK_DEF=$(LEAK_RESULTS)/6_final.def \
		scan-sim slvt-check layout-check insertion-check place-check

leak-signoff: eco1-synth leak-views
	status=0; \
	signoff run $(LEAK_CONFIG) $(LEAK_SIGNOFF_FLAGS) --out build/so/leak-full || status=1; \
	$(MAKE) --no-print-directory -k leak-own-checks || status=1; \
	exit $$status

# The swapped netlist against the synthesized patched RTL of release 1.2.
leak-equiv: eco1-synth
	$(MAKE) --no-print-directory VARIANT=eco1 SYNTH_SOURCES="$(ECO1_SYNTH_SOURCES)" EQUIV_NETLIST=$(LEAK_RESULTS)/6_final.v \
		EQUIV_VTS="L SL R" equiv

# Figures of the run record: every cell's leakage and slack at SS, TT and FF
# on release 1.2 and on the swapped layout, one corner a session.
LEAK_REPORT_DIR := build/reports/leak
leak-report:
	mkdir -p $(LEAK_REPORT_DIR)
	for corner in SS TT FF; do \
		$(call layout_script,flow/leakage_report.tcl,$(LEAK_REPORT_DIR)/before_$$corner.log,DB=$(LEAK_START)/6_final.odb \
			SPEF=$(LEAK_RESULTS)/leak_start.spef VIEW_CORNER=$$corner OUT=$(CURDIR)/$(LEAK_REPORT_DIR)/before_$$corner.tsv CELL_VTS="L SL R") || exit 1; \
		$(call layout_script,flow/leakage_report.tcl,$(LEAK_REPORT_DIR)/after_$$corner.log,DB=$(LEAK_RESULTS)/6_final.odb \
			SPEF=$(LEAK_RESULTS)/leak_start.spef VIEW_CORNER=$$corner OUT=$(CURDIR)/$(LEAK_REPORT_DIR)/after_$$corner.tsv CELL_VTS="L SL R") || exit 1; \
	done
	python3 scripts/leakage_tables.py $(LEAK_REPORT_DIR) $(LEAK_RESULTS)/leakage_swaps.tsv > $(LEAK_REPORT_DIR)/tables.txt
	cat $(LEAK_REPORT_DIR)/tables.txt
