# Checks of targets that the sign-off command doesn't measure

include tools/sim.mk

RTL_DIR ?= rtl
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= $(or $(BUILD),build)/checks
CHECK_TIMEOUT ?= 600
CHECK_SEED ?= 1

.PHONY: xcheck latency-check slvt-check reset-load-check reset-load-test reset-load-lane reset-load-top

# Kit views, used in place
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CLOCK_GATE_MODEL := $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
BANK_MODEL := tb/models/fakeram_256x128.v
RTL_CELL_MODELS := $(CLOCK_GATE_MODEL) $(addprefix $(CELL_MODELS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)
KIT_CELL_MODELS := $(addprefix $(CELL_MODELS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v) $(CELL_MODELS)/empty.v

# The kit models only its RVT cells. Netlists also hold LVT and SLVT cells of
# the same function, so copies of the models with their names changed stand in.
FLAVOUR_MODELS := $(foreach flavour,L SL,$(foreach model,$(notdir $(KIT_CELL_MODELS)),$(CHECKS_DIR)/cells/$(flavour)_$(model)))

$(CHECKS_DIR)/cells/L_%.v: $(CELL_MODELS)/%.v
	@mkdir -p $(@D)
	@echo "cell models: $(@F)"
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS_DIR)/cells/SL_%.v: $(CELL_MODELS)/%.v
	@mkdir -p $(@D)
	@echo "cell models: $(@F)"
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Run a check under a time limit, show its own lines as they come, and pass
# only on exit 0 with its PASS line: $(call run_check,NAME,LOG,COMMAND)
define run_check
	@echo "$(1): started $$(date +%T), log in $(2)"
	@start=$$(date +%s%N); \
	{ timeout $(CHECK_TIMEOUT) $(3); echo $$? > $(2).status; } 2>&1 | tee $(2) \
	  | grep --line-buffered -E '^($(1):|[a-z_]+ [0-9.]+$$)' || true; \
	status=$$(cat $(2).status 2>/dev/null || echo lost); \
	elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	seconds=$$(( elapsed / 1000 )).$$(( elapsed % 1000 / 100 )); \
	if [ "$$status" != 0 ] || ! grep -q '^$(1): PASS' $(2); then \
	  tail -20 $(2) | grep -vE '^($(1):|[a-z_]+ [0-9.]+$$)' || true; \
	  echo "$(1): FAILED with exit $$status after $$seconds s"; \
	  exit 1; \
	fi; \
	echo "$(1): done in $$seconds s"
endef

# Four-state simulation of the top from an unknown start: the RTL, or with
# XCHECK_NETLIST the netlists of both levels. XCHECK_EXTRA adds sources.
XCHECK_NETLIST ?=
XCHECK_EXTRA ?=
XCHECK_ARGS ?=
XCHECK_DIR = $(CHECKS_DIR)/xcheck$(if $(XCHECK_NETLIST),_netlist,_rtl)
XCHECK_DESIGN = $(if $(XCHECK_NETLIST),$(XCHECK_NETLIST),$(shell find $(RTL_DIR) -name '*.v' | sort))
XCHECK_MODELS = $(if $(XCHECK_NETLIST),$(KIT_CELL_MODELS) $(FLAVOUR_MODELS),$(RTL_CELL_MODELS))
XCHECK_SOURCES = $(XCHECK_DESIGN) $(XCHECK_EXTRA) $(BANK_MODEL) $(XCHECK_MODELS) tests/xcheck/xcheck_tb.sv
XCHECK_RUN = $(if $(XCHECK_NETLIST),SIM_FOURSTATE_NETLIST,SIM_FOURSTATE)

xcheck: $(if $(XCHECK_NETLIST),$(FLAVOUR_MODELS))
	@mkdir -p $(XCHECK_DIR)
	@for file in $(XCHECK_SOURCES); do \
	  [ -f $$file ] || { echo "xcheck: FAIL, missing $$file"; exit 1; }; \
	done
	@printf '%s\n' $(XCHECK_SOURCES) > $(XCHECK_DIR)/files.f
	@echo "xcheck: $(words $(XCHECK_SOURCES)) files in $(XCHECK_DIR)/files.f"
	$(call run_check,xcheck,$(XCHECK_DIR)/xcheck.log,$(call $(XCHECK_RUN),$(XCHECK_DIR)/files.f,xcheck_tb,$(CHECK_SEED)) $(XCHECK_ARGS))

# Texel latency of the row-strip cache between a lane's ports, without conflicts
LATENCY_DIR = $(CHECKS_DIR)/latency
LATENCY_SOURCES = $(sort $(wildcard $(RTL_DIR)/top/row_cache*.v $(RTL_DIR)/top/xbar_*.v)) \
  $(RTL_DIR)/common/lsr_bank.v $(RTL_DIR)/common/lsr_clock_gate.v $(BANK_MODEL) $(CLOCK_GATE_MODEL) \
  tests/latency/texel_latency_tb.sv

latency-check:
	@mkdir -p $(LATENCY_DIR)
	@for file in $(LATENCY_SOURCES) $(RTL_DIR)/top/row_cache.v; do \
	  [ -f $$file ] || { echo "latency: FAIL, missing $$file"; exit 1; }; \
	done
	@printf '%s\n' $(LATENCY_SOURCES) > $(LATENCY_DIR)/files.f
	$(call run_check,latency,$(LATENCY_DIR)/latency.log,$(call SIM_FOURSTATE,$(LATENCY_DIR)/files.f,texel_latency_tb,$(CHECK_SEED)))

# SLVT share of the netlists of both levels, every lane instance counted
SLVT_STAGE ?= 6_final
SLVT_NETLISTS ?= $(or $(BUILD),build)/lsr_lane/$(SLVT_STAGE).v $(or $(BUILD),build)/meaford_lsr/$(SLVT_STAGE).v
SLVT_DIR = $(CHECKS_DIR)/slvt

slvt-check:
	@mkdir -p $(SLVT_DIR)
	$(call run_check,slvt,$(SLVT_DIR)/slvt.log,tclsh scripts/check_slvt.tcl $(SLVT_NETLISTS))

# Flip-flops whose load an asynchronously asserted reset of another domain
# reaches and does not clear, at both levels in functional mode. Each reset
# belongs to the clock of its name in the design file. The bad test design
# must fail on exactly its listed registers, and the own-domain one must pass
# with exactly its listed groups left out.
RESET_LOAD_DIR = $(CHECKS_DIR)/reset_load
RESET_LOAD_TESTS = tests/reset_load
RESET_LOAD = python3 scripts/check_reset_load.py --tie test_mode=0 --tie scan_en=0
RESET_LOAD_TEST_RTL = $(addprefix $(RTL_DIR)/common/,lsr_reset_sync.v lsr_sync.v lsr_clock_gate.v)
RESET_LOAD_LANE_RTL = $(sort $(wildcard $(RTL_DIR)/common/*.v $(RTL_DIR)/lane/*.v))
RESET_LOAD_TOP_RTL = $(sort $(wildcard $(RTL_DIR)/common/*.v $(RTL_DIR)/top/*.v $(RTL_DIR)/lane/*.v))
RESET_LOAD_TEST = $(RESET_LOAD) --design $(RESET_LOAD_TESTS)/reset_load.json --boundary

reset-load-check:
	@status=0; \
	for part in test lane top; do \
	  $(MAKE) --no-print-directory reset-load-$$part || status=1; \
	done; exit $$status

reset-load-test:
	@mkdir -p $(RESET_LOAD_DIR)
	$(call run_check,reset_load,$(RESET_LOAD_DIR)/good.log,$(RESET_LOAD_TEST) --top reset_load_good \
	  --workdir $(RESET_LOAD_DIR)/good $(RESET_LOAD_TEST_RTL) $(RESET_LOAD_TESTS)/reset_load_good.v)
	$(call run_check,reset_load,$(RESET_LOAD_DIR)/bad.log,$(RESET_LOAD_TEST) --top reset_load_bad \
	  --workdir $(RESET_LOAD_DIR)/bad --expect $(RESET_LOAD_TESTS)/reset_load_bad.expected \
	  $(RESET_LOAD_TEST_RTL) $(RESET_LOAD_TESTS)/reset_load_bad.v)
	$(call run_check,reset_load,$(RESET_LOAD_DIR)/own.log,$(RESET_LOAD_TEST) --top reset_load_own \
	  --workdir $(RESET_LOAD_DIR)/own --expect-own $(RESET_LOAD_TESTS)/reset_load_own.expected \
	  $(RESET_LOAD_TEST_RTL) $(RESET_LOAD_TESTS)/reset_load_own.v)

# The top reads the lane's outputs as registers, which the lane's own run
# holds it to
reset-load-lane:
	@mkdir -p $(RESET_LOAD_DIR)
	$(call run_check,reset_load,$(RESET_LOAD_DIR)/$(LANE).log,$(RESET_LOAD) --top $(LANE) \
	  --design designs/$(LANE).json --boundary --workdir $(RESET_LOAD_DIR)/$(LANE) $(RESET_LOAD_LANE_RTL))

reset-load-top:
	@mkdir -p $(RESET_LOAD_DIR)
	$(call run_check,reset_load,$(RESET_LOAD_DIR)/$(TOP).log,$(RESET_LOAD) --top $(TOP) \
	  --design design.json --partition $(LANE) --partition-reset core_rst_n \
	  --workdir $(RESET_LOAD_DIR)/$(TOP) $(RESET_LOAD_TOP_RTL))
