# Equivalence of a level's netlist and its RTL

.PHONY: equiv equiv-fault

LEVEL ?= $(LANE)
NETLIST ?= $(BUILD)/$(LEVEL)/6_final.v
EQUIV_HINTS ?= $(BUILD)/$(LEVEL)/1_synth_hints
EQUIV_DIR ?= $(BUILD)/equiv/$(LEVEL)/$(basename $(notdir $(NETLIST)))
EQUIV_BUDGET ?= 3600
EQUIV_THREADS ?= $(THREADS)
EQUIV_LIBS = $(FLOW_LIBS_SS) $(BANK_LIB)

# Sources, clocks and black boxes by level
EQUIV_RTL_$(LANE) = $(RTL_LANE)
EQUIV_RTL_$(TOP) = $(RTL_TOP)
EQUIV_CLOCKS_$(LANE) := core_clk
EQUIV_CLOCKS_$(TOP) := core_clk noc_clk hclk
EQUIV_BOXES_$(TOP) := $(LANE)

# Scan is held off. Its outputs leave both designs, and so do the lanes'
# scan inputs at the top, which the chains rewire after placement.
EQUIV_SCAN_PORTS := scan_out
EQUIV_SCAN_PINS_$(TOP) := $(LANE)/scan_in

equiv_strip = python3 tools/equiv/strip_scan.py --top $(LEVEL) \
  $(addprefix --box-pin ,$(EQUIV_SCAN_PINS_$(LEVEL)))
comma := ,
equiv_quote = $(subst $() ,$(comma) ,$(foreach word,$(1),'$(word)'))

# Prove a netlist against the RTL in a folder of its own:
# $(call equiv_run,NETLIST,FOLDER)
# The hint stages of synthesis are stripped like the netlist and get the box
# declarations, because eqcheck leaves out every stage that names a module it
# can't find or whose box pins differ from the reference.
define equiv_run
name="equiv $(LEVEL) $(basename $(notdir $(1)))"; \
for file in $(1) $(EQUIV_HINTS)/hints.lec $(EQUIV_RTL_$(LEVEL)); do \
  [ -f $$file ] || { echo "$$name: FAILED, missing $$file"; exit 1; }; \
done; \
rm -rf $(2) && mkdir -p $(2)/in; \
echo "$$name: reference and netlist copy in $(2)"; \
gatesyn ref --top $(LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES_$(LEVEL))) \
  -G PIXELS=$(PIXELS) $(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)) --findings $(2)/in/ref.findings \
  -o $(2)/in/ref.v $(EQUIV_RTL_$(LEVEL)) > $(2)/ref.log 2>&1 \
  || { tail -20 $(2)/ref.log; echo "$$name: FAILED, no reference"; exit 1; }; \
$(equiv_strip) $(2)/in/ref.v $(2)/in/ref.v | sed "s/^/  /"; \
$(equiv_strip) $(addprefix --port ,$(EQUIV_SCAN_PORTS)) $(1) $(2)/in/net.v | sed "s/^/  /"; \
mkdir -p $(2)/in/hints; \
for file in $(EQUIV_HINTS)/*; do \
  case $$file in *.v) ;; *) cp -r $$file $(2)/in/hints/;; esac; \
done; \
stages=$$(ls $(EQUIV_HINTS)/*.v | wc -l); \
ls $(EQUIV_HINTS)/*.v | xargs -P $(EQUIV_THREADS) -I {} $(equiv_strip) $(addprefix --port ,$(EQUIV_SCAN_PORTS)) \
  --append $(2)/in/ref.v.boxes {} $(2)/in/hints > /dev/null \
  || { echo "$$name: FAILED, the hint stages could not be stripped"; exit 1; }; \
echo "$$name: $$stages hint stages stripped as the netlist, with the box declarations"; \
if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.findings; then \
  golden_x=dont_care; else golden_x=free; fi; \
sed -e "s/@TOP@/$(LEVEL)/" -e "s/@GOLDEN_X@/$$golden_x/" -e "s/@THREADS@/$(EQUIV_THREADS)/" \
  -e "s/@BUDGET@/$(EQUIV_BUDGET)/" -e "s|@CLOCKS@|$(call equiv_quote,$(EQUIV_CLOCKS_$(LEVEL)))|" \
  -e "s|@LIBS@|$(call equiv_quote,$(EQUIV_LIBS))|" tools/equiv/job.yaml > $(2)/job.yaml; \
sed -n 's/^# the job needs //p' $(EQUIV_HINTS)/hints.lec >> $(2)/job.yaml; \
echo "$$name: golden_x $$golden_x, clocks $(EQUIV_CLOCKS_$(LEVEL)), started $$(date +%T)"; \
start=$$(date +%s); \
cd "$$(realpath $(2))" && { timeout $$(( $(EQUIV_BUDGET) + 600 )) eqcheck --config job.yaml > eqcheck.out 2>&1 && status=0 || status=$$?; }; \
grep -o 'Verdict: .*' eqcheck.out | cut -c1-400 | sed "s/^/  /" || true; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -ne 0 ]; then \
  case $$status in 1) why="not equivalent";; 2) why="no answer";; 3|4) why="input refused";; 124) why="timed out";; *) why="not run";; esac; \
  tail -5 eqcheck.out | grep -v Verdict | cut -c1-300; \
  echo "$$name: FAILED with exit $$status ($$why) after $$seconds s"; \
  exit 1; \
fi; \
echo "$$name: PASS in $$seconds s"
endef

equiv:
	@$(call equiv_run,$(NETLIST),$(EQUIV_DIR))

# Prove that the check sees a fault: one AND gate of a copy of the netlist
# made an OR, which must end as not equivalent
EQUIV_FAULT_DIR = $(BUILD)/equiv/$(LEVEL)/fault
EQUIV_FAULT_NETLIST = $(EQUIV_FAULT_DIR)/$(basename $(notdir $(NETLIST)))_fault.v

equiv-fault:
	@mkdir -p $(EQUIV_FAULT_DIR)
	@[ -f $(NETLIST) ] || { echo "equiv fault: FAILED, missing $(NETLIST)"; exit 1; }
	@gate=$$(grep -m1 -oE '^\s*AND2x2_ASAP7_75t_(R|L|SL)\s+\S+' $(NETLIST) | awk '{print $$2}'); \
	[ -n "$$gate" ] || { echo "equiv fault: FAILED, no AND2x2 gate in $(NETLIST)"; exit 1; }; \
	awk -v gate="$$gate" '!done && $$2 == gate { sub(/AND2x2/, "OR2x2"); done = 1 } { print }' $(NETLIST) \
	  > $(EQUIV_FAULT_NETLIST); \
	echo "equiv fault: $$gate made an OR in $(EQUIV_FAULT_NETLIST)"; \
	diff $(NETLIST) $(EQUIV_FAULT_NETLIST) | sed 's/^/  /' || true; \
	( $(call equiv_run,$(EQUIV_FAULT_NETLIST),$(EQUIV_FAULT_DIR)/run) ) 2>&1 | tee $(EQUIV_FAULT_DIR)/equiv.out || true; \
	if grep -q 'FAILED with exit 1 (not equivalent)' $(EQUIV_FAULT_DIR)/equiv.out; then \
	  echo "equiv fault: PASS, the changed gate was found"; \
	else \
	  echo "equiv fault: FAILED, the changed gate was not found"; exit 1; \
	fi
