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

# PORT RUNS
# The bench runs beyond the twelve that sign-off takes, at 16 and 8 lanes in
# Verilator, as the testbench notes build them. Each must print BENCH PASS.
PORT_RUNS := lockstep_late ack_reset_cut stale_request "stale_request +pclk_ns=7" \
	"stale_request +period_ns=0.625 +pclk_ns=5.814" enable_held_start
PORT_DIR := build/tb
.PHONY: bench-ports
bench-ports:
	mkdir -p $(PORT_DIR)
	@failed=0; \
	for lanes in 16 8; do \
		verilator --binary --timing -Wno-fatal -j 8 --top-module dpd_tb -DDPD_LANES=$$lanes -Irtl -Itb/models \
			rtl/*.v tb/models/*.v tb/dpd_tb.sv --Mdir $(PORT_DIR)/ports$$lanes > $(PORT_DIR)/ports$$lanes.log 2>&1 || exit 1; \
		for run in $(PORT_RUNS); do \
			set -- $$run; name=$$1; shift; \
			if $(PORT_DIR)/ports$$lanes/Vdpd_tb +test=$$name "$$@" > $(PORT_DIR)/$${name}_$$lanes.log 2>&1 && \
				grep -q "^BENCH PASS" $(PORT_DIR)/$${name}_$$lanes.log; then \
				echo "PASS $$run lanes=$$lanes"; \
			else \
				echo "FAIL $$run lanes=$$lanes"; failed=$$((failed + 1)); \
			fi; \
		done; \
	done; \
	test $$failed -eq 0
