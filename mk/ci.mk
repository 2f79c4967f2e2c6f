# CONTINUOUS INTEGRATION
# Function checks of the sign-off command, the flow at full size as far as it
# goes, the early sign-off on the placed layout, and the floorplan check.

SIGNOFF_CONFIG := signoff/dpd_engine.toml
PLACED_DEF := $(RESULTS)/3_place.def

.PHONY: ci ci-function ci-flow ci-early

ci: ci-function reset-x ci-flow ci-early place-check

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/so/ci-function

ci-flow: stack libs
	$(MAKE) place

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/so/ci-early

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
