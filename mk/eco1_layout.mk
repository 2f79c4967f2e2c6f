# ECO 1 ON THE ROUTED RELEASE 1.1 LAYOUT
# Not included by the build since release 1.4, which lays the release 1.2
# function out anew: the change runs on release 1.1 at commit ecb4ddc.
# The change runs on the routed database of release 1.1 in a flow variant of
# its own, then the flow's final report and GDS steps finish it. The release
# 1.1 database itself is rebuilt from the frozen sources by make final.
ECO1_START := $(WORK_HOME)/results/asap7/dpd_engine/base
ECO1_RESULTS := $(WORK_HOME)/results/asap7/dpd_engine/eco1
ECO1_FINAL := build/flow-eco1/final
ECO1_HANDOFF := build/handoff-eco1
ECO1_SYNTH_SOURCES := $(filter-out rtl/dpd_output.v,$(wildcard rtl/*.v)) build/eco1/src/rtl/dpd_output.v
ECO1_CONFIG := signoff/dpd_engine_eco1.toml
ECO1_VARS := VARIANT=eco1 FINAL=$(ECO1_FINAL) HANDOFF=$(ECO1_HANDOFF)

.PHONY: eco1 eco1-synth eco1-route eco1-views eco1-own-checks eco1-signoff eco1-release-views eco1-equiv

eco1: final
	$(MAKE) --no-print-directory $(ECO1_VARS) eco1-route

# The patched RTL, synthesized with the same script, is what the equivalence
# check compares the ECO netlist with.
eco1-synth: eco1-sources
	$(MAKE) --no-print-directory VARIANT=eco1 SYNTH_SOURCES="$(ECO1_SYNTH_SOURCES)" synth

eco1-route:
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS) $(FINAL)
	$(call restart,6_1_fill.odb,build/flow/final/dpd_engine.def flow/eco1.tcl)
	test -f $(RESULTS)/6_1_fill.odb || \
		$(call layout_script,flow/eco1.tcl,$(LOGS)/6_eco1.log,START_DB=$(ECO1_START)/6_final.odb START_SDC=$(ECO1_START)/6_final.sdc) || \
		(tail -20 $(LOGS)/6_eco1.log; false)
	grep "^eco1:" $(LOGS)/6_eco1.log
	cp $(ECO1_START)/5_route.sdc $(ECO1_START)/scan_chains.txt $(RESULTS)/
	cp $(ECO1_START)/6_1_fill.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.def $(FINAL)/dpd_engine.def
	cp $(RESULTS)/6_final.gds $(FINAL)/dpd_engine.gds
	cp $(RESULTS)/6_final.v $(FINAL)/dpd_engine.v

eco1-views: eco1 $(SLOW_MACRO_LIBS) $(FAST_MACRO_LIBS)
	$(MAKE) --no-print-directory $(ECO1_VARS) write-views

eco1-release-views: eco1-views
	mkdir -p views/release-1.2
	cp $(VIEWS:%=$(ECO1_HANDOFF)/%) views/release-1.2/

# The project's own checks on the ECO's layout. Its placement is that of the
# routed layout, filler aside.
eco1-own-checks:
	$(MAKE) --no-print-directory -k $(ECO1_VARS) PLACE_CHECK_DEF=$(ECO1_RESULTS)/6_final.def \
		scan-sim slvt-check layout-check insertion-check place-check

eco1-signoff: eco1-synth eco1-views
	status=0; \
	signoff run $(ECO1_CONFIG) $(ECO1_SIGNOFF_FLAGS) --out build/so/eco1-full || status=1; \
	$(MAKE) --no-print-directory -k eco1-own-checks || status=1; \
	exit $$status

# The ECO's routed netlist against the patched RTL, by the checker of CI.
eco1-equiv: eco1-synth
	$(MAKE) --no-print-directory VARIANT=eco1 SYNTH_SOURCES="$(ECO1_SYNTH_SOURCES)" EQUIV_NETLIST=$(ECO1_RESULTS)/6_final.v equiv
