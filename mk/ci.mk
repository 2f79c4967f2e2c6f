# CONTINUOUS INTEGRATION
# Function checks of the sign-off command at 16 lanes and the bench at 8, the
# unit testbenches at both lane counts, the four-state reset check and the
# patched bench of the ECO 1 copy. Release 1.4's flow runs at full size
# through detailed routing, with the equivalence proof of its routed
# netlist, the early sign-off on the placed layout, the floorplan check and
# the scan shift of every chain; its leakage stage runs on the finished
# layout, with the equivalence proof of the swapped netlist (views and
# sign-off are left to make signoff). The 1.6 GHz grade runs its function
# checks (the bench on the grade's design file, the unit benches on its
# RTL), the checks of its constraints and straps with their bad inputs, and
# its flow through placement with the trial route. The compact derivative is
# placed, and its own placement, grid, pin and feed-point checks run on the
# placed layout with their bad inputs, as do release 1.4's feed-point
# checks; the trees, routing, leakage stages and sign-off of releases 2.1
# and 3.1 are left to make signoff, which keeps CI near its 30-minute aim.

SIGNOFF_CONFIG := signoff/dpd_engine.toml

.PHONY: ci ci-function ci-flow ci-route ci-route-checks ci-early ci-place-check ci-equiv ci-scan ci-leak ci-1g6 ci-compact

ci: ci-function reset-x ci-route ci-early ci-place-check ci-equiv ci-scan ci-leak ci-1g6 ci-compact

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/so/ci-function
	signoff run $(SIGNOFF_CONFIG) -D variant=-lanes8 --only design,bench --out build/so/ci-function-lanes8
	$(MAKE) unit
	$(MAKE) bench-ports
	$(MAKE) eco1-sources
	signoff run $(ECO1_CONFIG) --only design,bench --out build/so/ci-function-eco1

ci-flow: stack libs
	$(MAKE) r14-place

# The routed layout fails on a router violation, on a global route that
# overflowed, and on negative slack that signoff/pending does not list.
ci-route: ci-flow
	$(MAKE) --no-print-directory $(R14_VARS) route ci-route-checks

ci-route-checks:
	$(call route_ready,$(LOGS)/5_1_grt.log)
	$(call route_clean,$(LOGS)/5_2_route.log)
	$(call layout_script,flow/route_slack.tcl,$(LOGS)/5_route_slack.log) ; \
		status=$$?; grep "route_slack:" $(LOGS)/5_route_slack.log; exit $$status

ci-early: ci-flow
	signoff run $(R14_CONFIG) --early $(R14_RESULTS)/3_place.def --out build/so/ci-early

ci-place-check: ci-flow
	$(MAKE) --no-print-directory $(R14_VARS) place-check

ci-equiv: ci-route
	$(MAKE) --no-print-directory $(R14_VARS) equiv EQUIV_NETLIST=$(R14_RESULTS)/5_route.v

# The leakage stage on the finished layout, and its swapped netlist against
# the sources.
ci-leak: ci-route
	$(MAKE) r14
	$(MAKE) --no-print-directory $(R14_LEAK_VARS) leak-stage
	$(MAKE) --no-print-directory $(R14_VARS) EQUIV_NETLIST=$(R14_LEAK_RESULTS)/leak_swapped.v EQUIV_VTS="L SL R" equiv

ci-1g6: ci-function
	$(MAKE) 1g6-sources
	signoff run $(G16_CONFIG) --only design,bench --out build/so/ci-function-1g6
	$(MAKE) 1g6-unit
	$(MAKE) sdc-check
	$(MAKE) checks-fail
	$(MAKE) 1g6-place
	$(MAKE) $(G16_VARS) place-check

# The M7 straps and pins are those of the routed layout already at
# placement, so the feed points and the own checks read the placed DEF.
ci-compact: ci-1g6 ci-flow
	signoff run $(CMP_CONFIG) --only lock,design --out build/so/ci-compact
	$(MAKE) compact-place
	$(MAKE) CMP_CHECK_DEF=$(CMP_RESULTS)/3_place.def compact-place-check compact-grid-check compact-pin-check \
		compact-feed-check compact-checks-fail
	$(MAKE) FEED_DEF.dpd_engine_r14=$(R14_RESULTS)/3_place.def feed-checks-fail
	$(MAKE) compact-port-spread-fail
	python3 scripts/check_feed_points.py $(R14_RESULTS)/3_place.def signoff/feed/dpd_engine_r14.toml

# Shift through every chain of the routed netlist.
ci-scan: ci-route
	mkdir -p build/scan/ci
	python3 scripts/scan_chain_view.py $(R14_RESULTS)/scan_chains.txt $(R14_RESULTS)/5_route.v build/scan/ci/scan_chains.txt
	python3 scripts/scan_shift.py build/scan/ci/scan_chains.txt $(R14_RESULTS)/5_route.v build/scan/ci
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
