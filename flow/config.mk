PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_DIR ?= $(PROJECT_ROOT)/build/kit
SYNTH_DIR ?= $(PROJECT_ROOT)/build/synth

# DESIGN
export DESIGN_NAME = dpd_engine
export DESIGN_NICKNAME = dpd_engine
export PLATFORM = asap7
export PLATFORM_DIR = $(KIT_DIR)/asap7
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/dpd_engine.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export FLOW_SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc

# STACK AND LIBRARIES
# The platform assigns the technology LEF, dont-use list, tracks and RC after
# this file is read, so those need override.
override export TECH_LEF = $(KIT_DIR)/asap7_tech_7m.lef
# LVT leads, so taps, ties, fill and the clock tree are LVT. RVT is left out,
# because repair took it for most cells when offered.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
# The SRAMs are timed with the slow and fast views scaled at build time.
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export SLOW_MACRO_LIBS = $(MACRO_NAMES:%=$(KIT_DIR)/lib_slow/%.lib)
export FAST_MACRO_LIBS = $(MACRO_NAMES:%=$(KIT_DIR)/lib_fast/%.lib)
export ADDITIONAL_LIBS = $(SLOW_MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
override export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/set_rc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# FLOORPLAN
# Core 290.52 x 181.44 um (5,380 sites by 672 rows), 62% of it taken by the
# synthesized cells and the macros. The die is 0.54 um larger on every side.
export DIE_AREA = 0 0 291.60 182.52
export CORE_AREA = 0.54 0.54 291.06 181.98
export MACRO_CHANNEL = 13.50
export MACRO_HALO = 0.54
export OUTPUT_WIDTH = 18.0
export CENSUS5_WIDTH = 20.0
export CLOCK_PIN_WINDOW = 4.0
export REMOVE_ABC_BUFFERS = 0
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins.tcl

# MACRO PLACEMENT
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
# Rows stop one row further from the macros than the halo, because the core
# straps end at the halo and the last rail beside the north macros had no
# via up to them.
export MACRO_ROWS_HALO_Y = 0.81

# TAPS AND GRID
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
# M7 at a 5.8 um pitch takes 24.7% of its tracks, just under its share, so
# dense M5 straps carry part of the current to the feed.
export CORE_M5_WIDTH = 0.6
export CORE_M5_PITCH = 2.7
export MACRO_M5_WIDTH = 0.792
export CORE_M6_PITCH = 6.48
export CORE_M7_PITCH = 5.8
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/floorplan_report.tcl

# PLACEMENT
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/port_regions.tcl
export INPUT_REGION_WIDTH = 40
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/port_buffers.tcl

# CLOCK TREE
# Trunks get a non-default rule, leaves none. The tree builder spends skew on
# timing unless it is bounded, and the port registers must arrive within 5%
# of the period of their mean. Timing repair runs in the post-tree hook,
# after the constraints are read again with the tree built.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr half -max_skew 20
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_sram_clocks.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Repair works from wire estimates. Endpoints that global routing left near
# the margin read up to 4.4 ps less hold once extracted, so the flow repairs
# hold to 9 ps for 5 ps at sign-off.
export HOLD_SLACK_MARGIN = 9

# ROUTING
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 30

# CHECK LIMITS
export UTILISATION_MIN = 58
export UTILISATION_MAX = 70
export CENTRE_BAND_MIN = 12
export SLVT_MAX = 28
export INSERTION_DELAY_MAX = 380
export STRAP_SHARE_M6_MAX = 20
export STRAP_SHARE_M7_MAX = 25
