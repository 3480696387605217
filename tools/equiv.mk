# Equivalence of a level's netlist and its RTL

.PHONY: equiv equiv-fault

LEVEL ?= $(LANE)
NETLIST ?= $(BUILD)/$(LEVEL)/6_final.v
EQUIV_SYNTH ?= $(BUILD)/$(LEVEL)/1_synth.v
EQUIV_HINTS ?= $(BUILD)/$(LEVEL)/1_synth_hints
EQUIV_DIR ?= $(BUILD)/equiv/$(LEVEL)/$(basename $(notdir $(NETLIST)))
EQUIV_BUDGET ?= 3600
EQUIV_PAIRED_BUDGET ?= 120
EQUIV_THREADS ?= $(THREADS)
EQUIV_LIBS = $(FLOW_LIBS_SS) $(BANK_LIB)

# Prover of rebuilt clock gate enables whose cones have too many leaves for
# the merge to evaluate them exhaustively
EQUIV_CONE_PROVER := sh tools/equiv/prove_cones.sh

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
# $(call equiv_run,NETLIST,FOLDER,BUDGET)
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
  -e "s/@BUDGET@/$(3)/" -e "s|@CLOCKS@|$(call equiv_quote,$(EQUIV_CLOCKS_$(LEVEL)))|" \
  -e "s|@LIBS@|$(call equiv_quote,$(EQUIV_LIBS))|" tools/equiv/job.yaml > $(2)/job.yaml; \
sed -n 's/^# the job needs //p' $(EQUIV_HINTS)/hints.lec >> $(2)/job.yaml; \
echo "$$name: golden_x $$golden_x, clocks $(EQUIV_CLOCKS_$(LEVEL)), started $$(date +%T)"; \
start=$$(date +%s); \
cd "$$(realpath $(2))" && { timeout $$(( $(3) + 600 )) eqcheck --config job.yaml > eqcheck.out 2>&1 && status=0 || status=$$?; }; \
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

# Prove one netlist of the level against another, register by register:
# $(call equiv_pair,STEP,GOLDEN,CANDIDATE,BOXES,FOLDER,KEYS)
# Both netlists are stripped of scan as in equiv_run, and BOXES holds the
# reference's box declarations.
define equiv_pair
name="equiv $(LEVEL) $(1)"; \
rm -rf $(5) && mkdir -p $(5)/in && cp $(2) $(5)/in/golden.v && cp $(3) $(5)/in/net.v && cp $(4) $(5)/in/ref.v.boxes; \
sed -e "s/@TOP@/$(LEVEL)/" -e "s/@THREADS@/$(EQUIV_THREADS)/" -e "s/@BUDGET@/$(EQUIV_PAIRED_BUDGET)/" \
  -e "s|@CLOCKS@|$(call equiv_quote,$(EQUIV_CLOCKS_$(LEVEL)))|" \
  -e "s|@LIBS@|$(call equiv_quote,$(EQUIV_LIBS))|" tools/equiv/paired.yaml > $(5)/job.yaml; \
for key in $(6); do echo "$$key" | sed 's/=/: /' >> $(5)/job.yaml; done; \
echo "$$name: registers paired in $(5), started $$(date +%T)"; \
start=$$(date +%s); \
( cd "$$(realpath $(5))" && timeout $$(( $(EQUIV_PAIRED_BUDGET) + 60 )) eqcheck --config job.yaml > eqcheck.out 2>&1 ) \
  && status=0 || status=$$?; \
grep -o 'Verdict: .*' $(5)/eqcheck.out | cut -c1-400 | sed "s/^/  /" || true; \
grep -o 'diagnosis: .*' $(5)/eqcheck.out | cut -c1-300 | sed "s/^/  /" || true; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -ne 0 ]; then \
  case $$status in 1) why="not equivalent";; 2) why="no answer";; 3|4) why="input refused";; 124) why="timed out";; *) why="not run";; esac; \
  echo "$$name: FAILED with exit $$status ($$why) after $$seconds s"; \
  exit 1; \
fi; \
echo "$$name: PASS in $$seconds s"
endef

# Prove a netlist of the flow in three steps: the synthesized netlist against
# the RTL, the netlist with its clock gate copies merged back against the
# synthesized one, and the netlist against the merged one, where the copies
# are the only difference. The checker pairs copies only where they share
# every input with their original, so the last step reads the netlist with
# each proved rebuilt enable taken from the original's net. The merge checks every copy first, and proves an
# enable that the repair rebuilt from other gates equal to the original's,
# with eqcheck on the two cones where they are too wide to evaluate. The
# steps share the budget.
# $(call equiv_chain,NETLIST,FOLDER)
define equiv_chain
if [ "$$(realpath $(1))" = "$$(realpath $(EQUIV_SYNTH))" ]; then \
  ( $(call equiv_run,$(1),$(2),$(EQUIV_BUDGET)) ); exit; \
fi; \
name="equiv $(LEVEL) $(basename $(notdir $(1)))"; \
[ -f $(1) ] || { echo "$$name: FAILED, missing $(1)"; exit 1; }; \
start=$$(date +%s); \
mkdir -p $(2) && rm -rf $(2)/netlist.v $(2)/merged.v $(2)/aligned.v $(2)/cones; \
echo "$$name: checking the clock gate copies and merging them back into $(2)/merged.v"; \
$(equiv_strip) $(addprefix --port ,$(EQUIV_SCAN_PORTS)) $(1) $(2)/netlist.v | sed "s/^/  /"; \
python3 scripts/merge_gate_copies.py --top $(LEVEL) --synthesized $(EQUIV_SYNTH) \
  $(addprefix --lib ,$(EQUIV_LIBS)) --prover "$(EQUIV_CONE_PROVER)" --cone-dir $(2)/cones \
  --aligned $(2)/aligned.v $(2)/netlist.v $(2)/merged.v | sed "s/^/  /" \
  || { echo "$$name: FAILED, the clock gate copies could not be merged"; exit 1; }; \
echo "$$name: step 1 of 3, $(EQUIV_SYNTH) against the RTL"; \
( $(call equiv_run,$(EQUIV_SYNTH),$(2)/rtl,$$(( $(EQUIV_BUDGET) - 2 * $(EQUIV_PAIRED_BUDGET) ))) ) \
  || { echo "$$name: FAILED in step 1"; exit 1; }; \
echo "$$name: step 2 of 3, the merged netlist against $(EQUIV_SYNTH)"; \
( $(call equiv_pair,$(basename $(notdir $(1))) merged,$(2)/rtl/in/net.v,$(2)/merged.v,$(2)/rtl/in/ref.v.boxes,$(2)/layout,) ) \
  || { echo "$$name: FAILED in step 2"; exit 1; }; \
if cmp -s $(2)/merged.v $(2)/netlist.v; then \
  echo "$$name: step 3 of 3 left out, the netlist holds no clock gate copies"; \
else \
  echo "$$name: step 3 of 3, the netlist against the merged one, with copied clock gates"; \
  ( $(call equiv_pair,$(basename $(notdir $(1))) copies,$(2)/merged.v,$(2)/aligned.v,$(2)/rtl/in/ref.v.boxes,$(2)/copies,cloned_gates=allow) ) \
    || { echo "$$name: FAILED in step 3"; exit 1; }; \
fi; \
echo "$$name: PASS in $$(( $$(date +%s) - start )) s"
endef

equiv:
	@$(call equiv_chain,$(NETLIST),$(EQUIV_DIR))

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
	( $(call equiv_chain,$(EQUIV_FAULT_NETLIST),$(EQUIV_FAULT_DIR)/run) ) 2>&1 | tee $(EQUIV_FAULT_DIR)/equiv.out || true; \
	if grep -q 'FAILED with exit 1 (not equivalent)' $(EQUIV_FAULT_DIR)/equiv.out; then \
	  echo "equiv fault: PASS, the changed gate was found"; \
	else \
	  echo "equiv fault: FAILED, the changed gate was not found"; exit 1; \
	fi
