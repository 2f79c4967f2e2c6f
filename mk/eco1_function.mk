# ECO 1 FUNCTION
# Release 1.1 stays in rtl/, tb/, model/ and tests/cases/. The sources of
# release 1.2 are those trees with eco/eco1.patch applied, built under
# build/eco1/src, and design-eco1.json reads the ECO's files from there.
include tools/sim.mk

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH := eco/eco1.patch
ECO1_TREES := rtl tb model tests/cases
ECO1_UNIT_DIR := $(ECO1_DIR)/unit
ECO1_SYNTH_SOURCES := $(filter-out rtl/dpd_output.v,$(wildcard rtl/*.v)) $(ECO1_SRC)/rtl/dpd_output.v
ECO1_CONFIG := signoff/dpd_engine_eco1.toml
ECO1_RESET_X_DIR := $(ECO1_DIR)/reset_x

# A new checkout gives every file a new date, so the copy is judged by content.
# The stamp holds the checksum of the patch and the sources and that of the
# copy, so an edit inside the copy also brings it back. A new copy is made
# beside the old one and only the files that differ are moved in, so that a
# bench run reading the copy and the date checks of synthesis see only real
# changes.
eco1_sum = find $(1) -type f ! -path '*/__pycache__/*' ! -name .stamp -print0 | LC_ALL=C sort -z | \
	xargs -0 -r sha256sum | sha256sum | cut -c1-64

.PHONY: eco1-sources eco1-unit eco1-reset-x

eco1-sources:
	@inputs=$$($(call eco1_sum,$(ECO1_PATCH) $(ECO1_TREES))); \
	copy=$$(test -d $(ECO1_SRC) && cd $(ECO1_SRC) && $(call eco1_sum,.)); \
	if [ "$$inputs $$copy" = "$$(cat $(ECO1_SRC)/.stamp 2>/dev/null)" ]; then \
		echo "eco1-sources: $(ECO1_SRC) is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO1_SRC).new; \
	mkdir -p $(ECO1_SRC).new; \
	tar -cf - --exclude=__pycache__ $(ECO1_TREES) | tar -xf - -C $(ECO1_SRC).new; \
	if ! patch -d $(ECO1_SRC).new -p1 -F0 -s --no-backup-if-mismatch < $(ECO1_PATCH); then \
		rm -rf $(ECO1_SRC).new $(ECO1_SRC); echo "eco1-sources: $(ECO1_PATCH) does not apply"; exit 1; \
	fi; \
	copy=$$(cd $(ECO1_SRC).new && $(call eco1_sum,.)); \
	echo "$$inputs $$copy" > $(ECO1_SRC).new/.stamp; \
	mkdir -p $(ECO1_SRC); \
	rsync -rc --delete $(ECO1_SRC).new/ $(ECO1_SRC)/ || exit 1; \
	rm -rf $(ECO1_SRC).new; \
	echo "eco1-sources: $(ECO1_PATCH) applied in $(ECO1_SRC)"

# UNIT TESTBENCHES
# The same runs as make unit, on the patched RTL and benches.
eco1-unit: eco1-sources
	rm -rf $(ECO1_UNIT_DIR)
	mkdir -p $(ECO1_UNIT_DIR)
	ls $(ECO1_SRC)/rtl/*.v $(ECO1_SRC)/tb/models/*.v > $(ECO1_UNIT_DIR)/design.f
	@passed=0; failed=0; \
	for lanes in $(UNIT_LANES); do \
		for bench in $$(cd $(ECO1_SRC)/tb/unit && ls *_tb.sv | sed 's/\.sv$$//'); do \
			cp $(ECO1_UNIT_DIR)/design.f $(ECO1_UNIT_DIR)/$$bench.f; \
			echo $(ECO1_SRC)/tb/unit/$$bench.sv >> $(ECO1_UNIT_DIR)/$$bench.f; \
			log=$(ECO1_UNIT_DIR)/$${bench}_lanes$$lanes.log; \
			if { $(call simulate_unit,$(ECO1_UNIT_DIR)/$$bench.f,$$bench,$$lanes,$$log); } && grep -q "UNIT PASS" $$log; then \
				echo "PASS $$bench lanes=$$lanes"; passed=$$((passed + 1)); \
			else \
				echo "FAIL $$bench lanes=$$lanes ($$log)"; failed=$$((failed + 1)); \
			fi; \
		done; \
	done; \
	echo "eco1-unit: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FOUR-STATE RESET CHECK
eco1-reset-x: eco1-sources
	mkdir -p $(ECO1_RESET_X_DIR)
	ls $(ECO1_SRC)/rtl/*.v $(ECO1_SRC)/tb/models/*.v > $(ECO1_RESET_X_DIR)/files.f
	echo $(ECO1_SRC)/tb/dpd_reset_x_tb.sv >> $(ECO1_RESET_X_DIR)/files.f
	$(call simulate_four_state,$(ECO1_RESET_X_DIR)/files.f,dpd_reset_x_tb,$(ECO1_RESET_X_DIR)/run.log)
	grep -q "RESET-X PASS" $(ECO1_RESET_X_DIR)/run.log
