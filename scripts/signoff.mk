# Own checks of the final layouts

OWN_DIR ?= $(or $(BUILD),build)/own_checks
OWN_STAGE ?= 6_final
OWN_LANE_DIR ?= $(or $(BUILD),build)/lsr_lane
OWN_TOP_DIR ?= $(or $(BUILD),build)/meaford_lsr
OWN_THREADS ?= 3
OWN_TIMEOUT ?= 1800
OWN_CORNERS ?= ss ff
OWN_LEVELS ?= $(LANE) $(TOP)

# Timing sessions run in the layout tool on fewer threads than the flow
OWN_STA = $(subst -threads $(THREADS),-threads $(OWN_THREADS),$(PNR))
OWN_SETTINGS = CHECK_STAGE=$(OWN_STAGE) CHECK_LANE_DIR=$(OWN_LANE_DIR) CHECK_TOP_DIR=$(OWN_TOP_DIR) \
  CHECK_BANK_LIB=$(BANK_LIB)

.PHONY: own-checks link-check clock-check flat-timing power-check power-activity

# Run one session of a check under a time limit, show its own lines as they
# come, and pass only on exit 0 with its PASS line:
# $(call own_session,NAME,LOG,SETTINGS,SCRIPT)
define own_session
{ mkdir -p $(dir $(2)); \
  echo "$(1): $(notdir $(basename $(2))) started $$(date +%T), log in $(2)"; \
  { env $(OWN_SETTINGS) $(3) timeout $(OWN_TIMEOUT) $(OWN_STA) $(4); echo $$? > $(2).status; } 2>&1 \
    | tee $(2) | grep --line-buffered -E '^$(1)(: |_)' | grep --line-buffered -vE '^$(1): pass ' || true; \
  code=$$(cat $(2).status 2>/dev/null || echo lost); \
  [ "$$code" = 0 ] && grep -q '^$(1): PASS' $(2) \
    || { grep -E '^(\[ERROR|Error)' $(2) | head -5; echo "$(1): FAILED with exit $$code, log in $(2)"; false; }; }
endef

# Each link's data and valid offsets from its forwarded clock, in the lane
# alone and in the flat top, at each corner
link-check:
	@status=0; \
	for level in $(OWN_LEVELS); do for corner in $(OWN_CORNERS); do \
	  $(call own_session,link,$(OWN_DIR)/link/$$level.$$corner.log,CHECK_LEVEL=$$level CHECK_CORNER=$$corner,scripts/check_link.tcl) \
	    || status=1; \
	done; done; exit $$status

# core_clk insertion and skew, and the forwarded clocks at their pins
clock-check:
	@status=0; \
	for level in $(OWN_LEVELS); do for corner in $(OWN_CORNERS); do \
	  $(call own_session,clocks,$(OWN_DIR)/clocks/$$level.$$corner.log,CHECK_LEVEL=$$level CHECK_CORNER=$$corner,scripts/check_clocks.tcl) \
	    || status=1; \
	done; done; exit $$status

# Setup and hold of the top with every lane flat
flat-timing:
	@status=0; \
	for corner in $(OWN_CORNERS); do \
	  $(call own_session,flat,$(OWN_DIR)/flat/$(TOP).$$corner.log,CHECK_CORNER=$$corner CHECK_REPORTS=$(OWN_DIR)/flat,scripts/flat_timing.tcl) \
	    || status=1; \
	done; exit $$status

# Activity of the workload's load and idle windows, from the RTL testbench
# under a dump wrapper. A first run finds the windows, which the bench prints
# at its end; then each window is run again with its dump.
POWER_DIR = $(OWN_DIR)/power
POWER_CORNER ?= tt
POWER_RUN = +test=workload +period_ns=0.714
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
POWER_SOURCES = $(BANK_MODEL) $(RTL_CELL_MODELS) $(call design_files,["bench"]["files"][:1]) \
  $(call design_files,["files"]) $(call design_files,["bench"]["files"][1:]) tests/power/power_dump_tb.sv
POWER_WARNINGS = -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP

# Trace vectors of any width and arrays of up to 128 entries, so that every
# register is dumped and the banks' 256-word model is not
POWER_TRACE = --trace-saif --trace-max-width 65536 --trace-max-array 128

power-activity:
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	@for file in $(POWER_SOURCES); do \
	  [ -f $$file ] || { echo "power: FAIL, missing $$file"; exit 1; }; \
	done
	@echo "power: building the testbench with its dump wrapper, $(words $(POWER_SOURCES)) files"
	@$(SIM_VERILATE) --binary --timing --timescale 1ns/1ps $(POWER_TRACE) $(POWER_WARNINGS) -j $(OWN_THREADS) \
	  --top-module power_dump_tb -Mdir $(POWER_DIR)/obj -o power_dump $(POWER_SOURCES) \
	  > $(POWER_DIR)/build.log 2>&1 || { tail -20 $(POWER_DIR)/build.log; echo "power: FAIL, the build failed"; exit 1; }
	@echo "power: workload run to find the windows, started $$(date +%T)"
	@timeout $(OWN_TIMEOUT) $(POWER_DIR)/obj/power_dump $(POWER_RUN) > $(POWER_DIR)/workload.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/workload.log; echo "power: FAIL, the workload run failed"; exit 1; }
	@grep -E '^(FIGURE|BENCH)' $(POWER_DIR)/workload.log | sed 's/^/  /'
	@for window in load idle; do \
	  from=$$(sed -n "s/^FIGURE $${window}_from_ns //p" $(POWER_DIR)/workload.log); \
	  to=$$(sed -n "s/^FIGURE $${window}_to_ns //p" $(POWER_DIR)/workload.log); \
	  [ -n "$$from" ] && [ -n "$$to" ] || { echo "power: FAIL, no $$window window in the workload's figures"; exit 1; }; \
	  echo "power: $$window window $$from to $$to ns, started $$(date +%T)"; \
	  timeout $(OWN_TIMEOUT) $(POWER_DIR)/obj/power_dump $(POWER_RUN) +power_from_ns=$$from +power_to_ns=$$to \
	    +power_saif=$(POWER_DIR)/$$window.saif > $(POWER_DIR)/$$window.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/$$window.log; echo "power: FAIL, the $$window run failed"; exit 1; }; \
	  grep '^POWER window' $(POWER_DIR)/$$window.log | sed 's/^/  /'; \
	done

# Standard-cell power of both windows on the flat top
power-check: power-activity
	@$(call own_session,power,$(POWER_DIR)/$(TOP).$(POWER_CORNER).log,CHECK_LEVEL=$(TOP) CHECK_CORNER=$(POWER_CORNER) CHECK_POWER_DIR=$(POWER_DIR),scripts/check_power.tcl)

# Every check above, each run to its end
own-checks:
	@passed=0; failed=0; \
	for check in link-check clock-check flat-timing power-check reset-load-check; do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own checks: $$check failed"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
