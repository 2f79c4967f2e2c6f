include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
KIT_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_DIR := build/kit
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32
MACRO_LIBS := $(MACROS:%=$(KIT_DIR)/lib/%.lib)
STACK_LEF := $(KIT_DIR)/asap7_tech_7m.lef
PLATFORM_COPY := $(KIT_DIR)/asap7/.built
CELL_LEFS := $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(MACROS:%=$(FLOW_HOME)/platforms/asap7/lef/%.lef)

VARIANT ?= base
SYNTH_SOURCES ?= $(wildcard rtl/*.v)
SYNTH_DIR := build/synth/$(VARIANT)
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/dpd_engine/$(VARIANT)
REPORTS := $(WORK_HOME)/reports/asap7/dpd_engine/$(VARIANT)
LOGS := $(WORK_HOME)/logs/asap7/dpd_engine/$(VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(VARIANT) \
	SYNTH_DIR=$(CURDIR)/$(SYNTH_DIR) KIT_DIR=$(CURDIR)/$(KIT_DIR) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=8 \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Removes a stage result that is older than a hook the flow does not track,
# so that the flow restarts from that stage.
restart_after = for hook in $(2); do [ ! -f $(RESULTS)/$(1) ] || [ $(RESULTS)/$(1) -nt $$hook ] || rm -f $(RESULTS)/$(1); done

.PHONY: stack libs synth cells floorplan place congestion images place-check clean-flow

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

libs: $(MACRO_LIBS)
$(MACRO_LIBS) &: scripts/strip_liberty_power.tcl
	tclsh scripts/strip_liberty_power.tcl $(KIT_DIR)/lib $(MACROS:%=$(KIT_LIB_DIR)/%.lib)

# SYNTHESIS
synth: $(SYNTH_DIR)/dpd_engine.v
$(SYNTH_DIR)/dpd_engine.v: $(SYNTH_SOURCES) $(SYNTH_SCRIPT) constraints/func.sdc $(MACRO_LIBS)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),constraints/func.sdc,$(SYNTH_SOURCES)) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep -h "FLOW-040\|FLOW-042" $(SYNTH_DIR)/synth.log || true

cells: $(SYNTH_DIR)/dpd_engine.v
	tclsh scripts/count_cells.tcl $< $(CELL_LEFS) > $(SYNTH_DIR)/cells_by_unit.txt
	cat $(SYNTH_DIR)/cells_by_unit.txt

$(RESULTS)/1_synth.odb: $(SYNTH_DIR)/dpd_engine.v constraints/func.sdc $(STACK_LEF) $(PLATFORM_COPY) $(MACRO_LIBS)
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/dpd_engine.v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# FLOORPLAN AND PLACEMENT
floorplan: $(RESULTS)/1_synth.odb
	$(call restart_after,2_1_floorplan.odb,flow/config.mk flow/scan_swap.tcl flow/tracks.tcl flow/set_rc.tcl)
	$(call restart_after,2_4_floorplan_pdn.odb,flow/floorplan_report.tcl)
	$(ORFS) floorplan

place: floorplan
	$(call restart_after,3_2_place_iop.odb,flow/pins.tcl)
	$(ORFS) place

congestion: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/placed_report.tcl RUN_LOG_NAME_STEM=3_placed_report

images: congestion
	VARIANT=$(VARIANT) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-root openroad -exit -no_splash flow/images.tcl
	python3 scripts/congestion_map.py $(RESULTS)/3_placed.guide runs/$(VARIANT)_congestion.png

place-check:
	tclsh scripts/check_placement.tcl $(RESULTS)/3_place.def flow/config.mk

clean-flow:
	rm -rf $(WORK_HOME)/*/asap7/dpd_engine/$(VARIANT)
