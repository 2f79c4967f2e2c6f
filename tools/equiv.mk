# EQUIVALENCE CHECKER COMMANDS
# The checker refuses inputs behind a symbolic link or in its own folder, so
# it runs in the real build folder with its inputs one folder below.
EQUIV_DIR := $(shell realpath -m build/equiv)
EQUIV_NETLIST ?= $(RESULTS)/6_final.v
EQUIV_LIBS := $(foreach vt,L SL,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))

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
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || (tail -3 run.log; false)
	grep -o "Verdict: [A-Z]* (exit 0)" $(EQUIV_DIR)/run.log
