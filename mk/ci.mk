# CONTINUOUS INTEGRATION
# Function checks of the sign-off command, the flow at full size as far as it
# goes, the early sign-off on the placed layout, and the floorplan check.

SIGNOFF_CONFIG := signoff/dpd_engine.toml
PLACED_DEF := $(RESULTS)/3_place.def

.PHONY: ci ci-function ci-flow ci-early

ci: ci-function ci-flow ci-early place-check

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/so/ci-function

ci-flow: stack libs
	$(MAKE) place

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/so/ci-early
