# EQUIVALENCE CHECKER COMMANDS
# The checker refuses inputs behind a symbolic link or in its own folder, so
# it runs in the real build folder with its inputs one folder below.
EQUIV_DIR := $(shell realpath -m build/equiv)
EQUIV_NETLIST ?= $(RESULTS)/6_final.v
# Releases 1.1 and 1.2 hold L and SL cells; release 1.3 sets EQUIV_VTS to
# "L SL R". The job file gets the Liberty list of the files copied in.
EQUIV_VTS ?= L SL
EQUIV_LIBS = $(foreach vt,$(EQUIV_VTS),$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))

.PHONY: equiv

# The reference and a copy of the netlist both lose the scan outputs, which
# the RTL ties low, and scan is held off in the job.
equiv:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in/lib
	for lib in $(EQUIV_LIBS); do gzip -dcf $$lib > $(EQUIV_DIR)/in/lib/$$(basename $$lib .gz); done
	cp $(MACRO_LIBS) $(EQUIV_DIR)/in/lib/
	$(SYNTH_TOOL) ref --top dpd_engine $(addprefix --lib ,$(EQUIV_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v $(SYNTH_SOURCES) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| (tail -5 $(EQUIV_DIR)/ref.log; false)
	perl -0pe 's/,\s*scan_out\)/)/; s/output \[15:0\] scan_out;/wire [15:0] scan_out;/' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp tools/equiv.yaml $(EQUIV_DIR)/job.yaml
	(echo "liberty_files:"; cd $(EQUIV_DIR) && LC_ALL=C ls in/lib/*.lib | sed "s/.*/  - '&'/") >> $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || (tail -3 run.log; false)
	grep -o "Verdict: [A-Z]* (exit 0)" $(EQUIV_DIR)/run.log

# FROZEN RTL AGAINST THE CURRENT RTL
# Both sources go through the same synthesis script and constraints, and the
# checker compares the two netlists register by register.
FROZEN_COMMIT := 484dadc
FROZEN_DIR := $(shell realpath -m build/frozen)

.PHONY: frozen-equiv

frozen-equiv: $(SYNTH_DIR)/dpd_engine.v
	rm -rf $(FROZEN_DIR)
	mkdir -p $(FROZEN_DIR)/src $(FROZEN_DIR)/synth $(FROZEN_DIR)/check/in/lib
	git archive $(FROZEN_COMMIT) rtl | tar -x -C $(FROZEN_DIR)/src
	$(call synthesize,$(FROZEN_DIR)/synth,constraints/func.sdc,$(FROZEN_DIR)/src/rtl/*.v) > $(FROZEN_DIR)/synth.log 2>&1 \
		|| (tail -20 $(FROZEN_DIR)/synth.log; false)
	for lib in $(EQUIV_LIBS); do gzip -dcf $$lib > $(FROZEN_DIR)/check/in/lib/$$(basename $$lib .gz); done
	cp $(MACRO_LIBS) $(FROZEN_DIR)/check/in/lib/
	cp $(FROZEN_DIR)/synth/dpd_engine.v $(FROZEN_DIR)/check/in/frozen.v
	cp $(SYNTH_DIR)/dpd_engine.v $(FROZEN_DIR)/check/in/current.v
	md5sum $(FROZEN_DIR)/check/in/frozen.v $(FROZEN_DIR)/check/in/current.v
	if cmp -s $(FROZEN_DIR)/check/in/frozen.v $(FROZEN_DIR)/check/in/current.v; then echo "netlists byte-identical"; else echo "netlists differ"; fi
	cd $(FROZEN_DIR)/check && $(EQUIV_TOOL) in/frozen.v in/current.v --top dpd_engine --paired \
		$$(for lib in in/lib/*.lib; do echo --lib $$lib; done) --clock clk --clock pclk \
		--report report.json --log eqcheck.log --threads 8 --wall 1500 > run.log 2>&1 || (tail -5 run.log; false)
	tail -3 $(FROZEN_DIR)/check/run.log
