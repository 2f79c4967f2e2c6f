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
# Verilator, as the testbench notes build them, on each product's sources:
# the RTL, the ECO 1 copy (release 1.4) and the grade's sources (releases 2.1
# and 3.1, at 625 ps unless the run sets its own period), the last two with
# the ECO 1 copy's bench. Each must print BENCH PASS.
PORT_RUNS := lockstep_late ack_reset_cut stale_request "stale_request +pclk_ns=7" \
	"stale_request +period_ns=0.625 +pclk_ns=5.814" enable_held_start lost_starts lost_starts_both
PORT_DIR := build/tb
# set name, RTL folder, bench folder, plusargs added where a run sets no period
PORT_SETS := "rtl rtl tb" "eco1 build/eco1/src/rtl build/eco1/src/tb" \
	"1g6 build/1g6/src/rtl build/eco1/src/tb +period_ns=0.625"
.PHONY: bench-ports
bench-ports: eco1-sources 1g6-sources
	mkdir -p $(PORT_DIR)
	@failed=0; \
	for set in $(PORT_SETS); do \
		set -- $$set; src=$$1; rtl=$$2; tb=$$3; shift 3; extra="$$*"; \
		for lanes in 16 8; do \
			bin=$(PORT_DIR)/ports_$${src}_$$lanes; \
			verilator --binary --timing -Wno-fatal -j 8 --top-module dpd_tb -DDPD_LANES=$$lanes -I$$rtl -I$$tb/models \
				$$rtl/*.v $$tb/models/*.v $$tb/dpd_tb.sv --Mdir $$bin > $$bin.log 2>&1 || { echo "bench-ports: build failed, $$bin.log"; exit 1; }; \
			for run in $(PORT_RUNS); do \
				set -- $$run; name=$$1; shift; \
				case "$$*" in *period_ns*) ;; *) set -- "$$@" $$extra ;; esac; \
				log=$(PORT_DIR)/$${name}_$${src}_$$lanes.log; \
				if $$bin/Vdpd_tb +test=$$name "$$@" > $$log 2>&1 && grep -q "^BENCH PASS" $$log; then \
					echo "PASS $$src $$name $$* lanes=$$lanes"; \
				else \
					echo "FAIL $$src $$name $$* lanes=$$lanes ($$log)"; failed=$$((failed + 1)); \
				fi; \
			done; \
		done; \
	done; \
	echo "bench-ports: $$failed failed"; \
	test $$failed -eq 0
