# Scan shift simulation of the lane's final netlist

SCAN_NETLIST ?= $(or $(BUILD),build)/lsr_lane/6_final.v
SCAN_CHAINS ?= $(or $(BUILD),build)/lsr_lane/reports/scan_chains.tsv
SCAN_DIR = $(CHECKS_DIR)/scan

.PHONY: scan-check

scan-check: $(FLAVOUR_MODELS)
	@mkdir -p $(SCAN_DIR)
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS); do \
	  [ -f $$file ] || { echo "scan: FAIL, missing $$file"; exit 1; }; \
	done
	@printf '%s\n' $(SCAN_NETLIST) $(KIT_CELL_MODELS) $(FLAVOUR_MODELS) tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@awk -F'\t' 'NR > 1 { printf "+chain_length%s=%s\n", $$1, $$3 }' $(SCAN_CHAINS) > $(SCAN_DIR)/chains.args
	@echo "scan: $(SCAN_NETLIST), chains $$(tr '\n' ' ' < $(SCAN_DIR)/chains.args)"
	$(call run_check,scan,$(SCAN_DIR)/scan.log,$(call SIM_FOURSTATE_NETLIST,$(SCAN_DIR)/files.f,scan_shift_tb,$(CHECK_SEED)) $$(cat $(SCAN_DIR)/chains.args) +seed=$(CHECK_SEED))
