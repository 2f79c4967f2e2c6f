# THE 1.6 GHZ GRADE (RELEASE 2.0)
# Flow settings of the grade, which runs as the variant 1g6 with its own
# constraints (SDC_DIR = constraints/1g6). It started as a copy of the
# 1.45 GHz product's flow/config.mk; each setting that differs says why.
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
# The grade's drop limit is 2.85% per rail at about 73 mW. The own estimate
# at global route read 3.76% (VDD) and 3.98% (VSS) with 0.6 um core straps,
# worst in the centre band's east end, farthest from the north and south
# feeds; release 1.2's routed layout reads 3.54% and 3.78% on the same
# estimate, for 2.87% at sign-off. Core straps of 0.792 um (the next widths
# that the rules allow are 0.696 and 0.792) read 3.50% and 3.61%, with no
# overflow and the same global-route slack.
export CORE_M5_WIDTH = 0.792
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
# The grade names the tree's buffers: left to choose, the tree builder took
# LVT buffers at 625 ps, and insertion reached 392.6 ps at SS (325 clock pins
# over the 380 ps limit, skew 128.7 ps), where the SLVT tree of release 1.2
# reached 319.7 ps. With every SLVT buffer offered, the latest pin came at
# 375.0 ps at global route through twelve stages, five of them BUFx2 to BUFx5
# at 26 to 48 ps each; the tree takes SLVT buffers of x8 and up only.
CTS_BUFFERS = BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr half -max_skew 20 \
	-buf_list {$(CTS_BUFFERS:%=%_ASAP7_75t_SL)}
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_sram_clocks.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Repair works from wire estimates. Endpoints that global routing left near
# the margin read up to 4.4 ps less hold once extracted, so the flow repairs
# hold to 9 ps for 5 ps at sign-off.
export HOLD_SLACK_MARGIN = 9

# ROUTING
# The grade's worst drop lies at the east end of the centre band, where the
# SGM, the selection and the output stage stand. Extra M6 straps go in there
# just before global route (flow/pdn_east_m6.tcl), so that placement and tree
# keep the floorplan's grid: on VSS, the worse rail, over y 45 to 178 um, and
# on VDD over y 80 to 125 um around its worst point, each from x 150 um to
# the east edge. With the core's M6 pairs they take 558 of the 2,852 M6
# tracks (19.6%, at most STRAP_SHARE_M6_MAX).
export EAST_M6_X0 = 150
export EAST_M6_VDD_Y = 80 125
export EAST_M6_VSS_Y = 45 178
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pdn_east_m6.tcl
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
