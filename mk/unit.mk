# UNIT TESTBENCHES
# Every bench in tb/unit runs at 16 and at 8 lanes. A run passes when the
# simulator ends without an error and the bench has printed UNIT PASS.
include tools/sim.mk

UNIT_DIR ?= build/unit
UNIT_LANES := 16 8
UNIT_BENCHES := $(sort $(patsubst tb/unit/%.sv,%,$(wildcard tb/unit/*_tb.sv)))

.PHONY: unit

unit:
	rm -rf $(UNIT_DIR)
	mkdir -p $(UNIT_DIR)
	ls rtl/*.v tb/models/*.v > $(UNIT_DIR)/design.f
	@passed=0; failed=0; \
	for lanes in $(UNIT_LANES); do \
		for bench in $(UNIT_BENCHES); do \
			cp $(UNIT_DIR)/design.f $(UNIT_DIR)/$$bench.f; \
			echo tb/unit/$$bench.sv >> $(UNIT_DIR)/$$bench.f; \
			log=$(UNIT_DIR)/$${bench}_lanes$$lanes.log; \
			if { $(call simulate_unit,$(UNIT_DIR)/$$bench.f,$$bench,$$lanes,$$log); } && grep -q "UNIT PASS" $$log; then \
				echo "PASS $$bench lanes=$$lanes"; passed=$$((passed + 1)); \
			else \
				echo "FAIL $$bench lanes=$$lanes ($$log)"; failed=$$((failed + 1)); \
			fi; \
		done; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
