# POWER FEED POINTS
# Each sign-off configuration includes the feed points of its own layout
# from signoff/feed/: both ends of every M7 strap, where the chip top meets
# it at the north and south die edges.
FEED_DIR := signoff/feed
FEED_BUILD := build/feed
# Releases 1.4 and 2.1, then release 3.1. The files of releases 1.1 to 1.3
# stay as written from their layouts, which this commit no longer builds.
FEED_RELEASED := dpd_engine_r14 dpd_engine_1g6
FEED_DEF.dpd_engine_r14 := build/flow-r14leak/final/dpd_engine.def
FEED_DEF.dpd_engine_1g6 := build/flow-1g6leak/final/dpd_engine.def
FEED_DEF.dpd_engine_compact := build/flow-compactleak/final/dpd_engine.def
FEED_COMPACT_SKIP = echo "$@: skipped $(FEED_DIR)/dpd_engine_compact.toml, because release 3.1's layout $(FEED_DEF.dpd_engine_compact) is not built yet (make compact-leak)"

.PHONY: feed-points feed-check feed-checks-fail feed-points-compact feed-check-compact \
	$(FEED_RELEASED:%=feed-points-%) $(FEED_RELEASED:%=feed-check-%)

# GENERATE
# The DEF of a released layout must be there, and the script fails without it.
feed-points: $(FEED_RELEASED:%=feed-points-%) feed-points-compact

$(FEED_RELEASED:%=feed-points-%): feed-points-%:
	tclsh scripts/power_sources.tcl $(FEED_DEF.$*) $(FEED_DIR)/$*.toml

feed-points-compact:
	@if [ -f $(FEED_DEF.dpd_engine_compact) ]; then \
		set -x; \
		tclsh scripts/power_sources.tcl $(FEED_DEF.dpd_engine_compact) $(FEED_DIR)/dpd_engine_compact.toml; \
	else \
		$(FEED_COMPACT_SKIP); \
	fi

# COMPARE WITH THE COMMITTED FILES
# Each file is made again under build/feed/ and must equal the committed one.
# The points are then checked against the straps of the layout.
feed-check: $(FEED_RELEASED:%=feed-check-%) feed-check-compact

$(FEED_RELEASED:%=feed-check-%): feed-check-%:
	mkdir -p $(FEED_BUILD)
	tclsh scripts/power_sources.tcl $(FEED_DEF.$*) $(FEED_BUILD)/$*.toml
	diff $(FEED_DIR)/$*.toml $(FEED_BUILD)/$*.toml
	python3 scripts/check_feed_points.py $(FEED_DEF.$*) $(FEED_DIR)/$*.toml

feed-check-compact:
	@if [ -f $(FEED_DEF.dpd_engine_compact) ]; then \
		set -ex; \
		mkdir -p $(FEED_BUILD); \
		tclsh scripts/power_sources.tcl $(FEED_DEF.dpd_engine_compact) $(FEED_BUILD)/dpd_engine_compact.toml; \
		diff $(FEED_DIR)/dpd_engine_compact.toml $(FEED_BUILD)/dpd_engine_compact.toml; \
		python3 scripts/check_feed_points.py $(FEED_DEF.dpd_engine_compact) $(FEED_DIR)/dpd_engine_compact.toml; \
	else \
		$(FEED_COMPACT_SKIP); \
	fi

# BAD INPUTS
# Release 1.4's feed points with the first point moved 1 um east and with
# the first point removed, and its DEF cut after the special nets with the
# M7 straps of VSS left out. Both scripts must fail on them.
feed-checks-fail:
	mkdir -p $(FEED_BUILD)
	sed '0,/\["M7", 289.240, 0.500\]/s//["M7", 290.240, 0.500]/' $(FEED_DIR)/dpd_engine_r14.toml > $(FEED_BUILD)/moved.toml
	sed '0,/^    \["M7", /{/^    \["M7", /d}' $(FEED_DIR)/dpd_engine_r14.toml > $(FEED_BUILD)/removed.toml
	awk '/^ *- /{net = $$2} !(net == "VSS" && / M7 [0-9]+ \+ SHAPE STRIPE /); /^END SPECIALNETS/{exit}' \
		$(FEED_DEF.dpd_engine_r14) > $(FEED_BUILD)/no_vss_m7.def
	! diff $(FEED_DIR)/dpd_engine_r14.toml $(FEED_BUILD)/moved.toml
	! diff $(FEED_DIR)/dpd_engine_r14.toml $(FEED_BUILD)/removed.toml
	if python3 scripts/check_feed_points.py $(FEED_DEF.dpd_engine_r14) $(FEED_BUILD)/moved.toml; then \
		echo "feed-checks-fail: the feed check passed a point moved off its strap"; exit 1; fi
	if python3 scripts/check_feed_points.py $(FEED_DEF.dpd_engine_r14) $(FEED_BUILD)/removed.toml; then \
		echo "feed-checks-fail: the feed check passed a strap end without a feed point"; exit 1; fi
	if python3 scripts/check_feed_points.py $(FEED_BUILD)/no_vss_m7.def $(FEED_DIR)/dpd_engine_r14.toml; then \
		echo "feed-checks-fail: the feed check passed a DEF without M7 straps of VSS"; exit 1; fi
	if tclsh scripts/power_sources.tcl $(FEED_BUILD)/no_vss_m7.def $(FEED_BUILD)/no_vss_m7.toml; then \
		echo "feed-checks-fail: power_sources.tcl wrote feed points for a DEF without M7 straps of VSS"; exit 1; fi
	echo "feed-checks-fail: the feed check and the generator failed on every bad input, as they must"
