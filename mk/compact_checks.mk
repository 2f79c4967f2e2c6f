# OWN CHECKS OF THE COMPACT DERIVATIVE
# The grade's placement, M7 and LEF pin checks hold release 1.2's outline, so
# the derivative has its own (design review, case 38). The flow's scan, SLVT,
# layout and insertion checks read their limits from the flow settings and
# serve as they are. Sign-off's clock check holds the port register spread.
# A trial points the new checks at the placed layout of the variant compact
# (CMP_CHECK_DEF=$(CMP_RESULTS)/3_place.def).
ifndef CMP_CHECKS_READ
CMP_CHECKS_READ := 1

CMP_CHECK_DEF ?= $(CMP_LEAK_RESULTS)/6_final.def
CMP_FLOW_CONFIG := flow/config_compact.mk
CMP_LIMITS := signoff/dpd_engine_compact.limits.toml
CMP_FEED := signoff/feed/dpd_engine_compact.toml
CMP_REFERENCE_DEF = $(SLOT_FRAME)
CMP_CHECKS_DIR := build/compact_checks

.PHONY: compact-own-checks compact-place-check compact-grid-check compact-pin-check compact-feed-check \
	compact-checks-fail

# The sub-make names this file as well, so that the checks also run where it
# is given with -f. The guard above keeps a second reading out.
compact-own-checks:
	$(MAKE) --no-print-directory -f Makefile -f mk/compact_checks.mk -k $(CMP_LEAK_VARS) \
		scan-sim slvt-check layout-check insertion-check \
		compact-place-check compact-grid-check compact-pin-check compact-feed-check

compact-place-check:
	python3 scripts/check_compact_placement.py $(CMP_CHECK_DEF) $(CMP_FLOW_CONFIG) $(CMP_LIMITS)

compact-grid-check:
	python3 scripts/check_compact_grid.py $(CMP_CHECK_DEF) $(CMP_FLOW_CONFIG)

# West and east pins keep release 1.2's heights and north pins its order.
compact-pin-check:
	python3 scripts/check_compact_pins.py $(CMP_CHECK_DEF) $(CMP_REFERENCE_DEF)

compact-feed-check:
	python3 scripts/check_feed_points.py $(CMP_CHECK_DEF) $(CMP_FEED)

# BAD INPUTS
# Each new check must fail on a bad input made from CMP_CHECK_DEF or the flow
# settings, with a failure that the source does not give. The edits name the
# locked die, the M7 pattern and release 1.2's pin heights, so a bad input
# that comes out equal to its source is reported.
# cmp_bad_case NAME BAD_INPUT SOURCE SOURCE_LOG CHECK
cmp_bad_case = if cmp -s $(2) $(3); then \
		echo "$(1): the bad input equals $(3)"; failed=$$((failed + 1)); \
	elif $(5) > $(CMP_CHECKS_DIR)/$(1).log 2>&1; then \
		echo "$(1): the check passed a bad input"; failed=$$((failed + 1)); \
	else \
		new=$$(grep '^FAIL' $(CMP_CHECKS_DIR)/$(1).log | grep -vxF -f $(4) | head -1); \
		if [ -n "$$new" ]; then echo "$(1): failed as it must, $$new"; \
		else echo "$(1): failed only as its source does"; failed=$$((failed + 1)); fi; \
	fi

CMP_PLACE_RUN = python3 scripts/check_compact_placement.py
CMP_GRID_RUN = python3 scripts/check_compact_grid.py
CMP_PIN_RUN = python3 scripts/check_compact_pins.py

compact-checks-fail:
	test -f $(CMP_CHECK_DEF) || (echo "compact-checks-fail: no $(CMP_CHECK_DEF)"; false)
	mkdir -p $(CMP_CHECKS_DIR)
	-$(CMP_PLACE_RUN) $(CMP_CHECK_DEF) $(CMP_FLOW_CONFIG) $(CMP_LIMITS) > $(CMP_CHECKS_DIR)/source_placement.log
	-$(CMP_GRID_RUN) $(CMP_CHECK_DEF) $(CMP_FLOW_CONFIG) > $(CMP_CHECKS_DIR)/source_grid.log
	-$(CMP_PIN_RUN) $(CMP_CHECK_DEF) $(CMP_REFERENCE_DEF) > $(CMP_CHECKS_DIR)/source_pins.log
	sed 's/^DIEAREA ( 0 0 ) ( 266060 182520 ) ;/DIEAREA ( 0 0 ) ( 267060 182520 ) ;/' \
		$(CMP_CHECK_DEF) > $(CMP_CHECKS_DIR)/die_wider.def
	sed -e 's/^export UTILISATION_MIN = .*/export UTILISATION_MIN = 50/' -e 's/^export UTILISATION_MAX = .*/export UTILISATION_MAX = 60/' \
		$(CMP_FLOW_CONFIG) > $(CMP_CHECKS_DIR)/utilisation_missed.mk
	sed 's/\(u_filter\.u_ram_even_hi\.u_ram fakeram_256x64 [^(]*( [0-9]*\) [0-9]* )/\1 46104 )/' \
		$(CMP_CHECK_DEF) > $(CMP_CHECKS_DIR)/macro_in_band.def
	sed '/ M7 544 + SHAPE STRIPE ( 101968 0 ) ( 101968 182520 )$$/d' \
		$(CMP_CHECK_DEF) > $(CMP_CHECKS_DIR)/strap_removed.def
	sed 's/ M7 544 + SHAPE STRIPE ( 263920 0 ) ( 263920 182520 )/ M7 544 + SHAPE STRIPE ( 260920 0 ) ( 260920 182520 )/' \
		$(CMP_CHECK_DEF) > $(CMP_CHECKS_DIR)/strap_moved.def
	sed 's/ M7 544 + SHAPE STRIPE ( 3640 0 ) ( 3640 182520 )/ M7 544 + SHAPE STRIPE ( 3640 1000 ) ( 3640 182520 )/' \
		$(CMP_CHECK_DEF) > $(CMP_CHECKS_DIR)/strap_short.def
	sed -e 's/^    - apb_pwdata\[31\] + NET apb_pwdata\[31\] /    - SWAP + NET SWAP /' \
		-e 's/^    - apb_pwdata\[30\] + NET apb_pwdata\[30\] /    - apb_pwdata[31] + NET apb_pwdata[31] /' \
		-e 's/^    - SWAP + NET SWAP /    - apb_pwdata[30] + NET apb_pwdata[30] /' \
		$(CMP_CHECK_DEF) > $(CMP_CHECKS_DIR)/north_order.def
	sed 's/+ \(PLACED\|FIXED\) ( 42 94764 ) N ;/+ \1 ( 42 94812 ) N ;/' \
		$(CMP_CHECK_DEF) > $(CMP_CHECKS_DIR)/west_pin_up.def
	@failed=0; \
	$(call cmp_bad_case,die_wider,$(CMP_CHECKS_DIR)/die_wider.def,$(CMP_CHECK_DEF),$(CMP_CHECKS_DIR)/source_placement.log,\
		$(CMP_PLACE_RUN) $(CMP_CHECKS_DIR)/die_wider.def $(CMP_FLOW_CONFIG) $(CMP_LIMITS)); \
	$(call cmp_bad_case,utilisation_missed,$(CMP_CHECKS_DIR)/utilisation_missed.mk,$(CMP_FLOW_CONFIG),$(CMP_CHECKS_DIR)/source_placement.log,\
		$(CMP_PLACE_RUN) $(CMP_CHECK_DEF) $(CMP_CHECKS_DIR)/utilisation_missed.mk $(CMP_LIMITS)); \
	$(call cmp_bad_case,macro_in_band,$(CMP_CHECKS_DIR)/macro_in_band.def,$(CMP_CHECK_DEF),$(CMP_CHECKS_DIR)/source_placement.log,\
		$(CMP_PLACE_RUN) $(CMP_CHECKS_DIR)/macro_in_band.def $(CMP_FLOW_CONFIG) $(CMP_LIMITS)); \
	$(call cmp_bad_case,strap_removed,$(CMP_CHECKS_DIR)/strap_removed.def,$(CMP_CHECK_DEF),$(CMP_CHECKS_DIR)/source_grid.log,\
		$(CMP_GRID_RUN) $(CMP_CHECKS_DIR)/strap_removed.def $(CMP_FLOW_CONFIG)); \
	$(call cmp_bad_case,strap_moved,$(CMP_CHECKS_DIR)/strap_moved.def,$(CMP_CHECK_DEF),$(CMP_CHECKS_DIR)/source_grid.log,\
		$(CMP_GRID_RUN) $(CMP_CHECKS_DIR)/strap_moved.def $(CMP_FLOW_CONFIG)); \
	$(call cmp_bad_case,strap_short,$(CMP_CHECKS_DIR)/strap_short.def,$(CMP_CHECK_DEF),$(CMP_CHECKS_DIR)/source_grid.log,\
		$(CMP_GRID_RUN) $(CMP_CHECKS_DIR)/strap_short.def $(CMP_FLOW_CONFIG)); \
	$(call cmp_bad_case,north_order,$(CMP_CHECKS_DIR)/north_order.def,$(CMP_CHECK_DEF),$(CMP_CHECKS_DIR)/source_pins.log,\
		$(CMP_PIN_RUN) $(CMP_CHECKS_DIR)/north_order.def $(CMP_REFERENCE_DEF)); \
	$(call cmp_bad_case,west_pin_up,$(CMP_CHECKS_DIR)/west_pin_up.def,$(CMP_CHECK_DEF),$(CMP_CHECKS_DIR)/source_pins.log,\
		$(CMP_PIN_RUN) $(CMP_CHECKS_DIR)/west_pin_up.def $(CMP_REFERENCE_DEF)); \
	echo "compact-checks-fail: $$failed of 8 cases passed a bad input or failed only as their source does"; \
	test $$failed -eq 0

endif
