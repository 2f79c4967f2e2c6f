# CONTINUOUS INTEGRATION
# Function checks of the sign-off command at 16 lanes and the bench at 8, the
# unit testbenches at both lane counts, the four-state reset check, the
# flow at full size through detailed routing, the equivalence proof of its
# routed netlist, the early sign-off on the placed layout and the floorplan
# check. The ECO of release 1.2 runs its patched bench and its change on the
# routed layout, with the equivalence proof of the ECO's netlist. The
# leakage recovery of release 1.3 runs its swap stage on the ECO's layout,
# with the equivalence proof of the swapped netlist; its final report and
# GDS merge are left to make signoff. The 1.6 GHz grade runs its function
# checks (the locked bench on the grade's design file, the unit benches on
# its RTL), the checks of its constraints and straps with their bad inputs,
# and its flow through placement with the trial route; its tree, routing,
# leakage stage and sign-off are left to make signoff, which keeps CI near
# its 30-minute aim. The compact derivative (release 3.0) is placed, and its
# own placement, grid, pin and feed-point checks run on the placed layout
# with their bad inputs, as do the feed-point checks of release 1.1; its
# tree, routing, leakage stage, views and sign-off are left to make signoff.

SIGNOFF_CONFIG := signoff/dpd_engine.toml
PLACED_DEF := $(RESULTS)/3_place.def

.PHONY: ci ci-function ci-flow ci-route ci-early ci-equiv ci-scan ci-eco1 ci-leak ci-1g6 ci-compact

ci: ci-function reset-x ci-route ci-early place-check ci-equiv ci-scan ci-eco1 ci-leak ci-1g6 ci-compact

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/so/ci-function
	signoff run $(SIGNOFF_CONFIG) -D variant=-lanes8 --only design,bench --out build/so/ci-function-lanes8
	$(MAKE) unit
	$(MAKE) eco1-sources
	signoff run $(ECO1_CONFIG) --only design,bench --out build/so/ci-function-eco1

ci-flow: stack libs
	$(MAKE) place

# The routed layout fails on a router violation, on a global route that
# overflowed, and on negative slack that signoff/pending does not list.
ci-route: ci-flow
	$(MAKE) route
	$(call route_ready,$(LOGS)/5_1_grt.log)
	$(call route_clean,$(LOGS)/5_2_route.log)
	$(call layout_script,flow/route_slack.tcl,$(LOGS)/5_route_slack.log) ; \
		status=$$?; grep "route_slack:" $(LOGS)/5_route_slack.log; exit $$status

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/so/ci-early

ci-equiv: ci-route
	$(MAKE) equiv EQUIV_NETLIST=$(RESULTS)/5_route.v

ci-eco1: ci-route
	$(MAKE) eco1
	$(MAKE) eco1-equiv

ci-leak: ci-eco1
	$(MAKE) $(LEAK_VARS) leak-stage
	$(MAKE) VARIANT=eco1 SYNTH_SOURCES="$(ECO1_SYNTH_SOURCES)" EQUIV_NETLIST=$(LEAK_RESULTS)/leak_swapped.v \
		EQUIV_VTS="L SL R" equiv

ci-1g6: ci-eco1
	$(MAKE) 1g6-sources
	signoff run $(G16_CONFIG) --only design,bench --out build/so/ci-function-1g6
	$(MAKE) 1g6-unit
	$(MAKE) sdc-check
	$(MAKE) checks-fail
	$(MAKE) 1g6-place
	$(MAKE) $(G16_VARS) place-check

# The M7 straps and pins are those of the routed layout already at
# placement, so the feed points and the own checks read the placed DEF.
ci-compact: ci-1g6
	signoff run $(CMP_CONFIG) --only lock,design --out build/so/ci-compact
	$(MAKE) compact-place
	$(MAKE) CMP_CHECK_DEF=$(CMP_RESULTS)/3_place.def compact-place-check compact-grid-check compact-pin-check \
		compact-feed-check compact-checks-fail
	$(MAKE) FEED_DEF.dpd_engine=$(RESULTS)/3_place.def feed-checks-fail
	$(MAKE) compact-port-spread-fail
	python3 scripts/check_feed_points.py $(RESULTS)/3_place.def signoff/feed/dpd_engine.toml

# Shift through every chain of the routed netlist.
ci-scan: ci-route
	mkdir -p build/scan/ci
	python3 scripts/scan_chain_view.py $(RESULTS)/scan_chains.txt $(RESULTS)/5_route.v build/scan/ci/scan_chains.txt
	python3 scripts/scan_shift.py build/scan/ci/scan_chains.txt $(RESULTS)/5_route.v build/scan/ci
	$(call simulate_netlist,build/scan/ci/files.f,scan_shift_tb,build/scan/ci/sim.log)
	grep -q " 0 failed" build/scan/ci/sim.log

# FOUR-STATE RESET CHECK
include tools/sim.mk

RESET_X_DIR := build/reset_x

.PHONY: reset-x

reset-x:
	mkdir -p $(RESET_X_DIR)
	ls rtl/*.v tb/models/*.v > $(RESET_X_DIR)/files.f
	echo tb/dpd_reset_x_tb.sv >> $(RESET_X_DIR)/files.f
	$(call simulate_four_state,$(RESET_X_DIR)/files.f,dpd_reset_x_tb,$(RESET_X_DIR)/run.log)
	grep -q "RESET-X PASS" $(RESET_X_DIR)/run.log

# EQUIVALENCE
include tools/equiv.mk
