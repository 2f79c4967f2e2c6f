include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_DIR := build/kit
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32
MACRO_LIBS := $(MACROS:%=$(KIT_DIR)/lib/%.lib)
SLOW_MACRO_LIBS := $(MACROS:%=$(KIT_DIR)/lib_slow/%.lib)
FAST_MACRO_LIBS := $(MACROS:%=$(KIT_DIR)/lib_fast/%.lib)
STACK_LEF := $(KIT_DIR)/asap7_tech_7m.lef
PLATFORM_COPY := $(KIT_DIR)/asap7/.built
CELL_LEFS := $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(MACROS:%=$(FLOW_HOME)/platforms/asap7/lef/%.lef)

# Every layout run uses eight threads on its own cores.
CPUS ?= 0-7
PIN := taskset -c $(CPUS)

# LANES=8 builds the eight-lane variant, which is synthesized and placed for
# a trial only. The released block has sixteen lanes.
LANES ?= 16
LANES_SUFFIX := $(if $(filter 8,$(LANES)),-lanes8)
SYNTH_DEFINES := $(if $(filter 8,$(LANES)),DPD_LANES=8)

VARIANT ?= base$(LANES_SUFFIX)
SYNTH_SOURCES ?= $(wildcard rtl/*.v)
SYNTH_DIR := build/synth/$(VARIANT)
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/dpd_engine/$(VARIANT)
REPORTS := $(WORK_HOME)/reports/asap7/dpd_engine/$(VARIANT)
LOGS := $(WORK_HOME)/logs/asap7/dpd_engine/$(VARIANT)
FINAL := build/flow$(LANES_SUFFIX)/final
HANDOFF := build/handoff

ORFS = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(CONFIG) PROJECT_ROOT=$(CURDIR) SDC_DIR=$(SDC_DIR) \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(VARIANT) \
	SYNTH_DIR=$(CURDIR)/$(SYNTH_DIR) KIT_DIR=$(CURDIR)/$(KIT_DIR) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=8 \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# A stage result is removed when the content of its inputs changed, so that
# the flow restarts from that stage. Sections of flow/config.mk count apart.
restart = python3 scripts/stage_inputs.py $(RESULTS)/$(1) $(2)
CONFIG ?= flow/config.mk

# CONSTRAINTS
# The functional constraints of a grade lie in SDC_DIR (constraints for the
# 1.45 GHz product); flow.sdc reads them from there and adds the layout
# flow's own settings. Shift mode is the same for every grade.
SDC_DIR ?= constraints
FUNC_SDC := $(SDC_DIR)/func.sdc

# PINS
# A layout that takes another's slot places every pin as that layout's
# pin placement gives it (PIN_PLACEMENT, place_pin commands); the others
# place them from the regions of flow/pins.tcl.
PIN_PLACEMENT ?=
export PIN_PLACEMENT

# THE SLOT
# Release 1.2's outline, pins, macros and M7 straps (scripts/def_frame.py on
# its routed DEF) and its pin placement, the place_pin commands of release
# 1.1's pin placer. Every later layout takes this slot or keeps its pins.
SLOT_FRAME := views/release-1.2/dpd_engine_frame.def
SLOT_PINS := views/release-1.2/dpd_engine_pins.tcl
FLOW_SDC := constraints/flow.sdc
export SDC_DIR

.PHONY: stack libs synth cells floorplan place cts groute route stage-report finish final congestion images \
	routed-image place-check slvt-check insertion-check layout-check scan-sim ir-estimate early signoff-slack \
	signoff own-checks views write-views handoff eco clean-flow closure-reports hold-estimates release-views port-clocks port-clocks-report \
	trial-place

# KIT VIEWS
stack: $(STACK_LEF) $(PLATFORM_COPY)
$(STACK_LEF): scripts/make_stack.tcl $(KIT_TECH_LEF)
	tclsh scripts/make_stack.tcl $(KIT_TECH_LEF) $@

# The flow sources the platform RC script by a fixed path, and the kit one
# names V7 and V8. A linked copy of the platform takes our own in its place.
$(PLATFORM_COPY): flow/set_rc.tcl
	rm -rf $(KIT_DIR)/asap7
	cp -rs $(FLOW_HOME)/platforms/asap7 $(KIT_DIR)/asap7
	rm $(KIT_DIR)/asap7/setRC.tcl
	cp flow/set_rc.tcl $(KIT_DIR)/asap7/setRC.tcl
	touch $@

libs: $(MACRO_LIBS) $(SLOW_MACRO_LIBS) $(FAST_MACRO_LIBS)
$(MACRO_LIBS) &: scripts/strip_liberty_power.tcl
	tclsh scripts/strip_liberty_power.tcl $(KIT_DIR)/lib $(MACROS:%=$(KIT_LIB_DIR)/%.lib)

# The slow and fast SRAM views are scaled from the typical one by ratios
# measured on the kit's own cells.
$(SLOW_MACRO_LIBS) $(FAST_MACRO_LIBS) &: scripts/sram_corner_views.py $(MACRO_LIBS)
	python3 scripts/sram_corner_views.py $(KIT_LIB_DIR) $(KIT_DIR)/lib_slow $(KIT_DIR)/lib_fast $(MACRO_LIBS)

# SYNTHESIS
synth: $(SYNTH_DIR)/dpd_engine.v
$(SYNTH_DIR)/dpd_engine.v: $(SYNTH_SOURCES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(MACRO_LIBS)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(SYNTH_SOURCES)) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	$(call synth_notes,$(SYNTH_DIR)/synth.log)

cells: $(SYNTH_DIR)/dpd_engine.v
	tclsh scripts/count_cells.tcl $< $(CELL_LEFS) > $(SYNTH_DIR)/cells_by_unit.txt
	cat $(SYNTH_DIR)/cells_by_unit.txt

# The flow reads the netlist again only when its content or the constraints
# changed, so a synthesis run that gives the same netlist restarts nothing.
$(RESULTS)/1_synth.odb: $(SYNTH_DIR)/dpd_engine.v $(FLOW_SDC) $(FUNC_SDC) $(STACK_LEF) $(PLATFORM_COPY) $(MACRO_LIBS) $(SLOW_MACRO_LIBS) $(FAST_MACRO_LIBS)
	mkdir -p $(RESULTS)
	$(call restart,1_synth.odb,$(SYNTH_DIR)/dpd_engine.v $(FLOW_SDC) $(FUNC_SDC) $(STACK_LEF) $(SLOW_MACRO_LIBS) $(FAST_MACRO_LIBS))
	cp $(SYNTH_DIR)/dpd_engine.v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) $(RESULTS)/1_synth.odb

# FLOORPLAN AND PLACEMENT
# A variant that runs scripts of its own in a stage names them here, so
# that their content restarts that stage too.
MACRO_SCRIPTS ?=
GRID_SCRIPTS ?=
CTS_SCRIPTS ?=
ROUTE_SCRIPTS ?=
floorplan: $(RESULTS)/1_synth.odb
	$(call restart,2_1_floorplan.odb,$(CONFIG):DESIGN "$(CONFIG):STACK AND LIBRARIES" $(CONFIG):FLOORPLAN \
		flow/scan_swap.tcl flow/tracks.tcl flow/set_rc.tcl $(FLOW_SDC) $(FUNC_SDC))
	$(call restart,2_2_floorplan_macro.odb,"$(CONFIG):MACRO PLACEMENT" flow/macro_place.tcl $(MACRO_SCRIPTS))
	$(call restart,2_3_floorplan_tapcell.odb,"$(CONFIG):TAPS AND GRID" flow/tapcell.tcl)
	$(call restart,2_4_floorplan_pdn.odb,"$(CONFIG):TAPS AND GRID" flow/pdn.tcl flow/floorplan_report.tcl $(GRID_SCRIPTS))
	$(ORFS) floorplan

place: floorplan
	$(call restart,3_1_place_gp_skip_io.odb,$(CONFIG):PLACEMENT flow/port_regions.tcl flow/scan_stitch.tcl)
	$(call restart,3_2_place_iop.odb,flow/pins.tcl $(PIN_PLACEMENT))
	$(call restart,3_3_place_gp.odb,flow/port_buffers.tcl)
	$(ORFS) place
	$(call layout_script,flow/write_def.tcl,$(LOGS)/3_write_def.log,STAGE=3_place)

cts: place
	$(call restart,4_1_cts.odb,"$(CONFIG):CLOCK TREE" flow/cts_sram_clocks.tcl flow/cts_repair.tcl $(CTS_SCRIPTS))
	$(ORFS) cts

# Global route alone, to judge a layout before detailed routing.
groute: cts
	$(call restart,5_1_grt.odb,$(CONFIG):ROUTING $(ROUTE_SCRIPTS))
	$(ORFS) grt
	$(call route_ready,$(LOGS)/5_1_grt.log)
	grep "^worst slack\|^tns" $(LOGS)/5_1_grt.log | tail -3

# Detailed routing starts only from a global route without overflow.
route: cts
	$(call restart,5_1_grt.odb,$(CONFIG):ROUTING $(ROUTE_SCRIPTS))
	$(call restart,5_2_route.odb,$(CONFIG):ROUTING)
	$(ORFS) grt
	$(call route_ready,$(LOGS)/5_1_grt.log)
	$(ORFS) route

finish: route
	$(ORFS) finish

# The sign-off configuration reads the routed layout from one fixed place.
final: finish
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.def $(FINAL)/dpd_engine.def
	cp $(RESULTS)/6_final.gds $(FINAL)/dpd_engine.gds
	cp $(RESULTS)/6_final.v $(FINAL)/dpd_engine.v

# The README picture and the congestion map of the routed layout.
routed-image: final
	python3 scripts/layout_picture.py $(FINAL)/dpd_engine.def runs/dpd_engine_routed.png 800
	python3 scripts/congestion_map.py $(RESULTS)/route.guide runs/dpd_engine_congestion.png $(FINAL)/dpd_engine.def

congestion: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/placed_report.tcl RUN_LOG_NAME_STEM=3_placed_report

# The eight-lane variant is placed once in the released outline (make
# trial-place LANES=8); sign-off's function and logic checks read that DEF.
trial-place: congestion
	mkdir -p $(FINAL)
	cp $(RESULTS)/3_place.def $(FINAL)/dpd_engine.def

images: congestion
	VARIANT=$(VARIANT) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-root openroad -exit -no_splash flow/images.tcl
	python3 scripts/congestion_map.py $(RESULTS)/3_placed.guide runs/$(VARIANT)_congestion.png $(RESULTS)/3_place.def

# OWN CHECKS
PLACE_CHECK_DEF ?= $(RESULTS)/3_place.def
place-check:
	tclsh scripts/check_placement.tcl $(PLACE_CHECK_DEF) $(CONFIG)

slvt-check:
	tclsh scripts/check_slvt.tcl $(RESULTS)/6_final.def $(CONFIG)

layout-check:
	tclsh scripts/check_layout.tcl $(RESULTS)/6_final.def $(CONFIG) $(STACK_LEF)

INSERTION_STAGE ?= 6_final
insertion-check:
	$(call layout_script,scripts/check_insertion.tcl,$(LOGS)/insertion_check.log,STAGE=$(INSERTION_STAGE) FLOW_CONFIG=$(CONFIG) \
		$(if $(wildcard $(RESULTS)/$(INSERTION_STAGE).spef),SPEF=$(RESULTS)/$(INSERTION_STAGE).spef)) ; \
		status=$$?; tail -8 $(LOGS)/insertion_check.log; exit $$status

scan-sim:
	mkdir -p build/scan/$(VARIANT)
	python3 scripts/scan_chain_view.py $(RESULTS)/scan_chains.txt $(RESULTS)/6_final.v build/scan/$(VARIANT)/scan_chains.txt
	python3 scripts/scan_shift.py build/scan/$(VARIANT)/scan_chains.txt $(RESULTS)/6_final.v build/scan/$(VARIANT)
	$(call simulate_netlist,build/scan/$(VARIANT)/files.f,scan_shift_tb,build/scan/$(VARIANT)/sim.log)

# Static drop with the feed at the M7 strap ends, as sign-off takes it.
IR_STAGE ?= 6_final
ir-estimate:
	$(call layout_script,flow/ir_estimate.tcl,$(LOGS)/ir_estimate.log,STAGE=$(IR_STAGE))
	$(call ir_summary,$(LOGS)/ir_estimate.log)

# CLOSURE REPORTS
# Hold buffers by class, SRAM paths by group, clock arrivals, and the worst
# paths, on the routed layout with the parasitics of the last sign-off run.
CLOSURE_DIR := build/reports/$(VARIANT)
SIGNOFF_SPEF ?= build/so/full/parasitics
closure-reports:
	mkdir -p $(CLOSURE_DIR)
	$(call layout_script,flow/hold_report.tcl,$(CLOSURE_DIR)/hold_buffers.log,STAGE=6_final)
	for corner in SS FF; do \
		$(call layout_script,flow/sram_paths.tcl,$(CLOSURE_DIR)/sram_paths_$$corner.log,STAGE=6_final VIEW_CORNER=$$corner \
			SDC=$(CURDIR)/$(FUNC_SDC) SPEF=$(CURDIR)/$(SIGNOFF_SPEF)/$$corner.spef) || exit 1; \
		$(call layout_script,flow/clock_report.tcl,$(CLOSURE_DIR)/clocks_$$corner.log,STAGE=6_final VIEW_CORNER=$$corner \
			SPEF=$(CURDIR)/$(SIGNOFF_SPEF)/$$corner.spef) || exit 1; \
	done
	$(call layout_script,flow/worst_paths.tcl,$(CLOSURE_DIR)/worst_setup.log,STAGE=6_final VIEW_CORNER=SS VIEW_MODE=func \
		CHECK=setup SPEF=$(CURDIR)/$(SIGNOFF_SPEF)/SS.spef)
	$(call layout_script,flow/worst_paths.tcl,$(CLOSURE_DIR)/worst_hold.log,STAGE=6_final VIEW_CORNER=FF VIEW_MODE=func \
		CHECK=hold SPEF=$(CURDIR)/$(SIGNOFF_SPEF)/FF.spef)
	grep -h "hold_report:\|sram_paths:\|worst_paths:" $(CLOSURE_DIR)/*.log

# Timing at SS, leakage and SLVT share of a saved stage, with the
# parasitics that the flow used there (flow/stage_report.tcl).
STAGE_REPORT ?= 5_1_grt
STAGE_PARASITICS ?= global_route
stage-report:
	mkdir -p $(CLOSURE_DIR)
	$(call layout_script,flow/stage_report.tcl,$(LOGS)/stage_report_$(STAGE_REPORT).log,STAGE=$(STAGE_REPORT) \
		PARASITICS=$(STAGE_PARASITICS) OUT=$(CURDIR)/$(CLOSURE_DIR)/stage_$(STAGE_REPORT).txt) || \
		(tail -5 $(LOGS)/stage_report_$(STAGE_REPORT).log; false)
	head -24 $(CLOSURE_DIR)/stage_$(STAGE_REPORT).txt

# Hold at the fast corner as global routing estimated it and as the routed
# layout extracts, for the flow's hold margin.
hold-estimates:
	mkdir -p $(CLOSURE_DIR)
	$(call layout_script,flow/hold_slacks.tcl,$(CLOSURE_DIR)/hold_estimate.log,STAGE=5_1_grt PARASITICS=global_route \
		OUT=$(CURDIR)/$(CLOSURE_DIR)/hold_estimate.txt)
	$(call layout_script,flow/hold_slacks.tcl,$(CLOSURE_DIR)/hold_extraction.log,STAGE=5_route PARASITICS=extraction \
		OUT=$(CURDIR)/$(CLOSURE_DIR)/hold_extraction.txt)
	python3 scripts/hold_compare.py $(CLOSURE_DIR)/hold_estimate.txt $(CLOSURE_DIR)/hold_extraction.txt

# SIGN-OFF
SIGNOFF_CONFIG := signoff/dpd_engine.toml

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out build/so/early

signoff-slack: final
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out build/so/slack

# Every check runs, so that one failure does not hide the others.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
OWN_CHECKS := scan-sim reset-x slvt-check layout-check insertion-check place-check
SIGNOFF_FLAGS ?=
ECO1_SIGNOFF_FLAGS ?=
LEAK_SIGNOFF_FLAGS ?=
# make signoff builds releases 1.4, 2.1 and 3.1 and signs off each with its
# own checks, one sign-off at a time. Releases 1.1 to 3.0 are built at the
# commit that the README names for them.
signoff:
	status=0; \
	$(MAKE) --no-print-directory r14-signoff || status=1; \
	$(MAKE) --no-print-directory 1g6-signoff || status=1; \
	$(MAKE) --no-print-directory compact-signoff || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# HAND-OFF VIEWS
# Each corner is written in a session of its own, from constraints without
# the driving cells, which would count into every arc of the timing views.
# The SDCs take the port budgets' reference pins from the routed layout, so
# that the chip top reads them without the sign-off helper.
VIEWS := dpd_engine.lef dpd_engine_ss.lib dpd_engine_tt.lib dpd_engine_ff.lib dpd_engine_scan_chains.txt

views: final $(SLOW_MACRO_LIBS) $(FAST_MACRO_LIBS)
	$(MAKE) --no-print-directory write-views

write-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	grep -v set_driving_cell $(FUNC_SDC) > $(RESULTS)/func_views.sdc
	for corner in SS TT FF; do \
		$(call layout_script,flow/views.tcl,$(LOGS)/views_$$corner.log,VIEW_CORNER=$$corner HANDOFF=$(CURDIR)/$(HANDOFF)) || exit 1; \
	done
	for mode in func shift; do \
		$(call layout_script,flow/handoff_sdc.tcl,$(LOGS)/handoff_sdc_$$mode.log,SDC_MODE=$$mode HANDOFF=$(CURDIR)/$(HANDOFF)) || exit 1; \
	done
	python3 scripts/scan_chain_view.py $(RESULTS)/scan_chains.txt $(FINAL)/dpd_engine.v $(HANDOFF)/dpd_engine_scan_chains.txt
	cp $(FINAL)/dpd_engine.gds $(FINAL)/dpd_engine.v $(HANDOFF)/
	cp scripts/make_stack.tcl $(HANDOFF)/

handoff: views

# The committed copies under views/ are renewed from a released layout and
# committed with it. Sign-off compares them with the ones just built.
release-views: views
	mkdir -p views
	cp $(VIEWS:%=$(HANDOFF)/%) views/

# INTEGRATION MEASUREMENTS
# Clock insertion delay at the port registers of each interface, one corner a
# session, beside the mean that the port budgets count from.
port-clocks: final $(SLOW_MACRO_LIBS) $(FAST_MACRO_LIBS)
	$(MAKE) --no-print-directory port-clocks-report

port-clocks-report:
	mkdir -p $(HANDOFF)
	$(call layout_script,flow/handoff_sdc.tcl,$(LOGS)/handoff_sdc_func.log,SDC_MODE=func HANDOFF=$(CURDIR)/$(HANDOFF))
	for corner in SS TT FF; do \
		$(call layout_script,flow/port_clocks.tcl,$(LOGS)/port_clocks_$$corner.log,CLOCK_CORNER=$$corner REFERENCE_SDC=$(CURDIR)/$(HANDOFF)/dpd_engine_func.sdc) || exit 1; \
		cat $(REPORTS)/port_clocks_$$corner.txt; \
	done

# ECO
# The repair reads the parasitics of the last sign-off slack run, which must
# come from the same layout.
ECO_SPEF_DIR ?= build/so/slack/parasitics
eco: finish
	$(call layout_script,flow/eco.tcl,$(LOGS)/7_eco.log,SPEF_DIR=$(CURDIR)/$(ECO_SPEF_DIR))

clean-flow:
	rm -rf $(WORK_HOME)/*/asap7/dpd_engine/$(VARIANT)
include mk/ci.mk
include mk/unit.mk
include mk/eco1_function.mk
include mk/leakage.mk
include mk/grade_1g6.mk
include mk/compact.mk
include mk/release14.mk
include mk/compact_checks.mk
include mk/feed.mk
include mk/slot.mk
