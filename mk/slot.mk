# RELEASE 1.2'S SLOT
# views/release-1.2/dpd_engine_frame.def and dpd_engine_pins.tcl are
# generated files: the frame by scripts/def_frame.py from the routed release
# 1.2 DEF, and the pins as the place_pin lines of release 1.1's pin placer,
# both from a build of commit ecb4ddc (make eco1 there, whose DEF has the
# released checksum 65827b39). SLOT_BUILD names that build folder.
# make slot-files writes the two files from it; make slot-files-check writes
# them into build/slot and fails where they differ from the committed ones.
SLOT_BUILD ?=
SLOT_SOURCE_DEF = $(SLOT_BUILD)/flow-eco1/final/dpd_engine.def
SLOT_SOURCE_PINS = $(SLOT_BUILD)/flow/results/asap7/dpd_engine/base/3_2_place_iop.tcl
.PHONY: slot-files slot-files-check
define write_slot
	test -n "$(SLOT_BUILD)" || (echo "slot: set SLOT_BUILD to a build folder of commit ecb4ddc"; false)
	echo "65827b396c96b2f7f121dde45acd1b2b  $(SLOT_SOURCE_DEF)" | md5sum -c --quiet
	mkdir -p $(1)
	python3 scripts/def_frame.py $(SLOT_SOURCE_DEF) $(1)/dpd_engine_frame.def
	grep '^place_pin ' $(SLOT_SOURCE_PINS) > $(1)/dpd_engine_pins.tcl
endef
slot-files:
	$(call write_slot,views/release-1.2)
slot-files-check:
	$(call write_slot,build/slot)
	cmp build/slot/dpd_engine_frame.def $(SLOT_FRAME)
	cmp build/slot/dpd_engine_pins.tcl $(SLOT_PINS)
	echo "slot-files-check: both files equal their generator's output"
