# Scan shift simulation of the final netlists of both levels

SCAN_BUILD = $(or $(BUILD),build)
SCAN_LANE_NETLIST ?= $(SCAN_BUILD)/lsr_lane/6_final.v
SCAN_LANE_CHAINS ?= $(SCAN_BUILD)/lsr_lane/reports/scan_chains.tsv
SCAN_TOP_NETLIST ?= $(SCAN_BUILD)/meaford_lsr/6_final.v
SCAN_TOP_CHAINS ?= $(SCAN_BUILD)/meaford_lsr/reports/scan_chains.tsv
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_MODELS = $(KIT_CELL_MODELS) $(FLAVOUR_MODELS)

.PHONY: scan-check scan-check-lane scan-check-top

# Run both levels, the top also when the lane fails
scan-check:
	@failed=0; \
	for level in lane top; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-check-$$level || failed=$$((failed + 1)); \
	done; \
	echo "scan: $$((2 - failed)) of 2 levels passed"; \
	[ $$failed -eq 0 ]

# Trace the chain lengths, then shift through every chain:
# $(call scan_level,NAME,DIR,SOURCES,TESTBENCH,REPORTS,LENGTH OPTIONS)
define scan_level
	@mkdir -p $(2)
	@for file in $(3) $(5) $(SCAN_MODELS) tests/scan/scan_shift_check.sv tests/scan/$(4).sv; do \
	  [ -f $$file ] || { echo "$(1): FAIL, missing $$file"; exit 1; }; \
	done
	@echo "$(1): chain lengths of $(firstword $(3))"
	@python3 tests/scan/chain_lengths.py --name "$(1)" $(6) --models $(SCAN_MODELS) --out $(2)/chains.args
	@printf '%s\n' $(3) $(SCAN_MODELS) tests/scan/scan_shift_check.sv tests/scan/$(4).sv > $(2)/files.f
	$(call run_check,$(1),$(2)/scan.log,$(call SIM_FOURSTATE_NETLIST,$(2)/files.f,$(4),$(CHECK_SEED)) $$(cat $(2)/chains.args) +seed=$(CHECK_SEED))
endef

scan-check-lane: $(FLAVOUR_MODELS)
	$(call scan_level,scan lane,$(SCAN_DIR)/lane,$(SCAN_LANE_NETLIST),scan_shift_tb,$(SCAN_LANE_CHAINS),\
	  --top lsr_lane --netlist $(SCAN_LANE_NETLIST) --chains $(SCAN_LANE_CHAINS))

# The top's chains run through the lanes' chains, so the lane's netlist and
# report go in too. The banks are on no chain.
scan-check-top: $(FLAVOUR_MODELS)
	$(call scan_level,scan top,$(SCAN_DIR)/top,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) $(BANK_MODEL),scan_shift_top_tb,\
	  $(SCAN_TOP_CHAINS) $(SCAN_LANE_CHAINS),--top meaford_lsr --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --block lsr_lane $(SCAN_LANE_NETLIST) $(SCAN_LANE_CHAINS) --models $(BANK_MODEL))
