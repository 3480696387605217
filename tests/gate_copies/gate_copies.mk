# Clock gate copy merge checks

.PHONY: gate-copies-check gate-copies-netlist

GATE_COPIES_BUILD = $(BUILD)/gate_copies
GATE_COPIES_LIBS = $(foreach kind,SEQ SIMPLE INVBUF,$(filter $(LIB_DIR)/asap7sc7p5t_$(kind)_RVT_SS_%,$(FLOW_LIBS_SS)))

# Merge the small netlists of tests/cases/gate_copies, each of which must be
# merged or refused as the script expects
gate-copies-check:
	@BUILD_DIR=$(abspath $(GATE_COPIES_BUILD)) GATE_COPIES_LIBS="$(GATE_COPIES_LIBS)" \
	  GATE_COPIES_PROVER="$(EQUIV_CONE_PROVER)" sh tests/gate_copies/run.sh

# Rebuild the enable of one copy in the final top, once with its own function
# and once with another, and prove both netlists: the first must pass and the
# second must fail
GATE_COPY ?= u_fetch.u_gate.u_icg_3
GATE_COPIES_NETLIST ?= $(TOP_DIR)/6_final.v
GATE_COPIES_NETLIST_DIR = $(GATE_COPIES_BUILD)/netlist

gate-copies-netlist: LEVEL = $(TOP)
gate-copies-netlist:
	@[ -f $(GATE_COPIES_NETLIST) ] || { echo "gate copies netlist: FAILED, missing $(GATE_COPIES_NETLIST)"; exit 1; }
	@mkdir -p $(GATE_COPIES_NETLIST_DIR)
	@for function in equal wrong; do \
	  python3 tests/gate_copies/rebuild_enable.py --copy '$(GATE_COPY)' --function $$function \
	    $(GATE_COPIES_NETLIST) $(GATE_COPIES_NETLIST_DIR)/rebuilt_$$function.v | sed "s/^/  /"; \
	done
	@( $(call equiv_chain,$(GATE_COPIES_NETLIST_DIR)/rebuilt_equal.v,$(GATE_COPIES_NETLIST_DIR)/equal) ) 2>&1 \
	  | tee $(GATE_COPIES_NETLIST_DIR)/equal.out && status=0 || status=$$?; \
	( $(call equiv_chain,$(GATE_COPIES_NETLIST_DIR)/rebuilt_wrong.v,$(GATE_COPIES_NETLIST_DIR)/wrong) ) 2>&1 \
	  | tee $(GATE_COPIES_NETLIST_DIR)/wrong.out && wrong=0 || wrong=$$?; \
	if [ $$status -ne 0 ] || ! grep -qF '$(GATE_COPY) takes ENA from other logic' $(GATE_COPIES_NETLIST_DIR)/equal.out; then \
	  echo "gate copies netlist: FAILED, the netlist with the equal enable was not proved through its rebuilt enable"; exit 1; \
	fi; \
	if [ $$wrong -eq 0 ] || ! grep -qF '$(GATE_COPY) takes ENA from logic' $(GATE_COPIES_NETLIST_DIR)/wrong.out; then \
	  echo "gate copies netlist: FAILED, the netlist with the wrong enable was not refused for it"; exit 1; \
	fi; \
	echo "gate copies netlist: PASS, the equal enable is proved and the wrong one refused"
