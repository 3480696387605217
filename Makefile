# Meaford-LSR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

# Threads of every run, pinned so that layouts repeat exactly; detailed
# routing takes more
THREADS ?= 6
ROUTE_THREADS ?= 8
PIXELS ?= 1

BUILD := build
RTL_DIR ?= rtl
SDC_DIR ?= constraints
LANE := lsr_lane
TOP := meaford_lsr
LANE_DIR := $(BUILD)/$(LANE)
TOP_DIR := $(BUILD)/$(TOP)

include tools/tools.mk
include tools/equiv.mk
include tests/unit.mk
include tests/gate_copies/gate_copies.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/signoff.mk

# ASAP7 views, used where the kit installs them
FLOW_HOME ?= /opt/orfs/flow
ASAP7 := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(ASAP7)/lib/NLDM
VTS := RVT LVT SLVT
VT_TAGS := R L SL
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
BANK_LIB := $(LIB_DIR)/fakeram_256x128.lib
BANK_LEF := $(ASAP7)/lef/fakeram_256x128.lef

export FLOW_PLATFORM := $(ASAP7)
export FLOW_TECH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef
export FLOW_CELL_LEFS := $(foreach tag,$(VT_TAGS),$(ASAP7)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export FLOW_LIBS_SS := $(call corner_libs,SS)
export FLOW_LIBS_FF := $(call corner_libs,FF)
export FLOW_LIBS_TT := $(call corner_libs,TT)
export FLOW_THREADS := $(THREADS)
export FLOW_DONT_USE = $(DONT_USE)

# Cells that synthesis leaves out: tiny cells that crowd pins, scan and
# latch cells, and DFFHQx4, which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*

# RTL by level; the top reads the lane as a black box
RTL_COMMON = $(sort $(wildcard $(RTL_DIR)/common/*.v))
RTL_LANE = $(RTL_COMMON) $(sort $(wildcard $(RTL_DIR)/lane/*.v))
RTL_TOP = $(RTL_COMMON) $(sort $(wildcard $(RTL_DIR)/top/*.v)) $(RTL_DIR)/lane/$(LANE).v
LANE_SDC = $(SDC_DIR)/$(LANE).func.sdc
LANE_SHIFT_SDC = $(SDC_DIR)/$(LANE).shift.sdc
TOP_SDC = $(SDC_DIR)/$(TOP).func.sdc
TOP_SHIFT_SDC = $(SDC_DIR)/$(TOP).shift.sdc

stage_flow = flow/common.tcl scripts/scan_chains.tcl flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $(FLOW_HOOKS)
LANE_VIEWS = $(LANE_DIR)/$(LANE).lef $(foreach c,ss ff tt,$(LANE_DIR)/$(LANE)_$(c).lib)
LANE_TIMING = $(foreach mode,func shift,$(foreach c,ss ff,$(LANE_DIR)/reports/6_final_$(mode)_$(c).summary))

.PHONY: FORCE equiv-judged synth floorplan place views lane-synth lane-floorplan lane-place \
  lane-cts lane-route lane-final lane-gds lane-views top-synth top-floorplan top-place \
  top-cts top-route top-eco top-final top-gds check-floorplan check-slack \
  pictures pictures-final counts ci-flow ci signoff-early check-routed signoff clean env
FORCE:

# Write the hashes of a stage's inputs, and touch the file only when they
# change, so that a stage is redone for new content and never for new dates.
# Paths are kept relative to the checkout, so that a build folder moved to
# another checkout of the same commit is not redone.
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ echo "$(2)"; sha256sum $(1) | sed 's| $(CURDIR)/| |'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.inputs=) changed"; fi
endef

# Run one layout stage of a level: $(call layout,LEVEL,STAGE[,RUN,SETTINGS]),
# where RUN names the log of one of several runs of a stage
define layout
	@echo "$(or $(3),$(2)) $(1): started $$(date +%T)"
	@start=$$(date +%s); \
	FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) $(FLOW_ENV_$(1)) $(4) \
	  $(PNR) -log $(BUILD)/$(1)/logs/$(or $(3),$(2)).log flow/$(1)/$(2).tcl > /dev/null 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/$(or $(3),$(2)).log; exit 1; }; \
	grep '^flow:' $(BUILD)/$(1)/logs/$(or $(3),$(2)).log | sed 's/^flow:/  /'; \
	echo "$(or $(3),$(2)) $(1): done in $$(( $$(date +%s) - start )) s"
endef

synth: lane-synth top-synth
floorplan: lane-floorplan top-floorplan
place: lane-place top-place
views: lane-views

lane-synth: $(LANE_DIR)/1_synth.v
lane-floorplan: $(LANE_DIR)/2_floorplan.odb
lane-place: $(LANE_DIR)/3_place.odb
lane-cts: $(LANE_DIR)/4_cts.odb
lane-route: $(LANE_DIR)/5_route.odb
lane-final: $(LANE_DIR)/6_final.odb
lane-gds: $(LANE_DIR)/6_final.gds $(LANE_VIEWS) $(LANE_TIMING)
lane-views: $(LANE_VIEWS)
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place: $(TOP_DIR)/3_place.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-eco: $(TOP_DIR)/5_eco.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds

# Synthesis
SYNTH_SETTINGS = PIXELS=$(PIXELS) DONT_USE=$(DONT_USE) SYNTH=$(SYNTH_VERSION)

$(LANE_DIR)/1_synth.inputs: FORCE
	$(call stamp,tools/synth.tcl $(RTL_LANE) $(LANE_SDC) $(BANK_LIB),$(SYNTH_SETTINGS))

# The top reads the lane's slow timing model, or none at all for counts
TOP_LANE_LIB ?= $(LANE_DIR)/$(LANE)_ss.lib

$(TOP_DIR)/1_synth.inputs: $(TOP_LANE_LIB) FORCE
	$(call stamp,tools/synth.tcl $(RTL_TOP) $(TOP_SDC) $(BANK_LIB) $(TOP_LANE_LIB),$(SYNTH_SETTINGS) UNGATED=$(TOP_UNGATED))

# Registers of the cache's lane sides that load on the bank grant of the
# same cycle get no inferred clock gate. Such a gate takes its clock about
# 150 ps before the registers, and the grant comes too late for it.
TOP_UNGATED := $(addprefix u_cache*.g_lane*.u_lane.,next_* head_* slot_* check_* row_zero* g_pair_row* part_* tag_key*) \
  u_cache*.g_return*.u_return.desc_address*

$(LANE_DIR)/1_synth.v: export SYNTH_TOP := $(LANE)
$(LANE_DIR)/1_synth.v: export SYNTH_RTL = $(RTL_LANE)
$(LANE_DIR)/1_synth.v: export SYNTH_SDC = $(LANE_SDC)
$(LANE_DIR)/1_synth.v: export SYNTH_LIBS = $(FLOW_LIBS_SS) $(BANK_LIB)
$(TOP_DIR)/1_synth.v: export SYNTH_TOP := $(TOP)
$(TOP_DIR)/1_synth.v: export SYNTH_RTL = $(RTL_TOP)
$(TOP_DIR)/1_synth.v: export SYNTH_SDC = $(TOP_SDC)
$(TOP_DIR)/1_synth.v: export SYNTH_LIBS = $(FLOW_LIBS_SS) $(BANK_LIB) $(TOP_LANE_LIB)
$(TOP_DIR)/1_synth.v: export SYNTH_BLACKBOXES := $(LANE)
$(TOP_DIR)/1_synth.v: export SYNTH_CLOCK_GATE_EXCEPT = $(TOP_UNGATED)
%/1_synth.v: export SYNTH_PIXELS = $(PIXELS)
%/1_synth.v: export SYNTH_HINTS = $(@D)/1_synth_hints
%/1_synth.v: export SYNTH_DONT_USE = $(DONT_USE)
%/1_synth.v: export SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
%/1_synth.v: export SYNTH_OUT = $@
%/1_synth.v: export SYNTH_REPORTS = $(@D)/reports
%/1_synth.v: export THREADS := $(THREADS)

%/1_synth.v: %/1_synth.inputs
	@echo "synth $(SYNTH_TOP): $(words $(SYNTH_RTL)) files, PIXELS=$(PIXELS), started $$(date +%T)"
	@start=$$(date +%s); \
	$(SYNTH) > $(@D)/logs/1_synth.log 2>&1 || { tail -40 $(@D)/logs/1_synth.log; exit 1; }; \
	tclsh scripts/count_cells.tcl $@ | tee $(@D)/reports/synth_counts.txt | sed 's/^/  /'; \
	echo "synth $(SYNTH_TOP): done in $$(( $$(date +%s) - start )) s"

# Floorplan, placement and the lane's views
FLOW_ENV_$(LANE) = FLOW_SDC=$(LANE_SDC) FLOW_SHIFT_SDC=$(LANE_SHIFT_SDC)
FLOW_ENV_$(TOP) = FLOW_SDC=$(TOP_SDC) FLOW_SHIFT_SDC=$(TOP_SHIFT_SDC) FLOW_MACRO_LEFS="$(BANK_LEF) $(LANE_DIR)/$(LANE).lef" \
  FLOW_MACRO_LIBS_SS="$(BANK_LIB) $(LANE_DIR)/$(LANE)_ss.lib" \
  FLOW_MACRO_LIBS_FF="$(BANK_LIB) $(LANE_DIR)/$(LANE)_ff.lib" \
  FLOW_MACRO_LIBS_TT="$(BANK_LIB) $(LANE_DIR)/$(LANE)_tt.lib"
LAYOUT_SETTINGS = THREADS=$(THREADS) PNR=$(PNR_VERSION) DONT_USE=$(DONT_USE)

$(LANE_DIR)/2_floorplan.inputs: $(LANE_DIR)/1_synth.v FORCE
	$(call stamp,$< $(LANE_SDC) $(call stage_flow,$(LANE),floorplan),$(LAYOUT_SETTINGS))
$(LANE_DIR)/2_floorplan.odb: $(LANE_DIR)/2_floorplan.inputs
	$(call layout,$(LANE),floorplan)

$(LANE_DIR)/3_place.inputs: $(LANE_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< $(LANE_SDC) $(call stage_flow,$(LANE),place),$(LAYOUT_SETTINGS))
$(LANE_DIR)/3_place.odb: $(LANE_DIR)/3_place.inputs
	$(call layout,$(LANE),place)

$(LANE_DIR)/4_cts.inputs: $(LANE_DIR)/3_place.odb FORCE
	$(call stamp,$< $(LANE_SDC) $(LANE_SHIFT_SDC) $(call stage_flow,$(LANE),clock),$(LAYOUT_SETTINGS))
$(LANE_DIR)/4_cts.odb: $(LANE_DIR)/4_cts.inputs
	$(call layout,$(LANE),clock)

$(LANE_DIR)/5_route.inputs: $(LANE_DIR)/4_cts.odb FORCE
	$(call stamp,$< $(LANE_SDC) $(LANE_SHIFT_SDC) $(call stage_flow,$(LANE),route),$(LAYOUT_SETTINGS) ROUTE_THREADS=$(ROUTE_THREADS))
$(LANE_DIR)/5_route.odb: $(LANE_DIR)/5_route.inputs
	$(call layout,$(LANE),route,,FLOW_ROUTE_THREADS=$(ROUTE_THREADS))

$(LANE_DIR)/6_final.inputs: $(LANE_DIR)/5_route.odb FORCE
	$(call stamp,$< $(LANE_SDC) $(LANE_SHIFT_SDC) $(call stage_flow,$(LANE),finish),$(LAYOUT_SETTINGS))
$(LANE_DIR)/6_final.odb: $(LANE_DIR)/6_final.inputs
	$(call layout,$(LANE),finish)

# The lane's views for the top come from its final layout, each corner in a
# session of its own
$(LANE_DIR)/views.inputs: $(LANE_DIR)/6_final.odb FORCE
	$(call stamp,$< $(LANE_SDC) $(LANE_SHIFT_SDC) $(call stage_flow,$(LANE),views) flow/$(LANE)/report.tcl,$(LAYOUT_SETTINGS))
$(LANE_DIR)/$(LANE)_%.lib: $(LANE_DIR)/views.inputs
	$(call layout,$(LANE),views,views_$*,FLOW_CORNER=$*)
$(LANE_DIR)/$(LANE).lef: $(LANE_DIR)/$(LANE)_ss.lib
	@test -f $@

# Timing of the final lane in each mode at each corner, one session each
$(LANE_DIR)/reports/6_final_%.summary: $(LANE_DIR)/views.inputs
	$(call layout,$(LANE),report,report_$*,FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)))

$(TOP_DIR)/2_floorplan.inputs: $(TOP_DIR)/1_synth.v $(LANE_VIEWS) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(TOP_SDC) $(BANK_LEF) $(call stage_flow,$(TOP),floorplan),$(LAYOUT_SETTINGS))
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.inputs
	$(call layout,$(TOP),floorplan)

$(TOP_DIR)/3_place.inputs: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(LANE_VIEWS) $(LANE_DIR)/reports/scan_chains.tsv $(call stage_flow,$(TOP),place),$(LAYOUT_SETTINGS))
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.inputs
	$(call layout,$(TOP),place)

$(TOP_DIR)/4_cts.inputs: $(TOP_DIR)/3_place.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_SHIFT_SDC) $(LANE_VIEWS) $(call stage_flow,$(TOP),clock),$(LAYOUT_SETTINGS))
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.inputs
	$(call layout,$(TOP),clock)

$(TOP_DIR)/5_route.inputs: $(TOP_DIR)/4_cts.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_SHIFT_SDC) $(LANE_VIEWS) $(call stage_flow,$(TOP),route),$(LAYOUT_SETTINGS) ROUTE_THREADS=$(ROUTE_THREADS))
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.inputs
	$(call layout,$(TOP),route,,FLOW_ROUTE_THREADS=$(ROUTE_THREADS))

# Timing ECO on the routed top, in rounds that are each routed again
$(TOP_DIR)/5_eco.inputs: $(TOP_DIR)/5_route.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_SHIFT_SDC) $(LANE_VIEWS) $(call stage_flow,$(TOP),eco) $(FLOW_ECO_HOOKS),$(LAYOUT_SETTINGS) ROUTE_THREADS=$(ROUTE_THREADS))
$(TOP_DIR)/5_eco.odb: $(TOP_DIR)/5_eco.inputs
	$(call layout,$(TOP),eco,,FLOW_ROUTE_THREADS=$(ROUTE_THREADS))

$(TOP_DIR)/6_final.inputs: $(TOP_DIR)/5_eco.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_SHIFT_SDC) $(LANE_VIEWS) $(call stage_flow,$(TOP),finish),$(LAYOUT_SETTINGS))
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.inputs
	$(call layout,$(TOP),finish)

# GDS of a level: its final DEF with the layouts of the kit's cells and of
# the blocks that it holds, merged by KLayout
KLAYOUT ?= klayout
CELL_GDS := $(foreach tag,$(VT_TAGS),$(ASAP7)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_BLOCKS_$(LANE) :=
GDS_BLOCKS_$(TOP) = $(LANE_DIR)/6_final.gds
GDS_EMPTY_$(LANE) :=
GDS_EMPTY_$(TOP) := fakeram_256x128

$(TOP_DIR)/6_final.gds: $(LANE_DIR)/6_final.gds
$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb scripts/merge_gds.py
	@echo "gds $*: started $$(date +%T)"
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r scripts/merge_gds.py \
	  -rd in_def=$(BUILD)/$*/6_final.def -rd gds="$(CELL_GDS) $(GDS_BLOCKS_$*)" \
	  -rd lefs="$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(CHECK_LEFS_$*)" -rd empty="$(GDS_EMPTY_$*)" \
	  -rd out=$@ > $(BUILD)/$*/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$*/logs/gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(BUILD)/$*/logs/gds.log | sed 's/^gds:/  /'
	@echo "gds $*: $@"

# Checks of the placed levels
OPENROAD ?= openroad
CHECK_LEFS_$(LANE) :=
CHECK_LEFS_$(TOP) = $(BANK_LEF) $(LANE_DIR)/$(LANE).lef

define check_floorplan
	CHECK_LEVEL=$(1) CHECK_DEF=$(BUILD)/$(1)/3_place.def CHECK_LEFS="$(CHECK_LEFS_$(1))" \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/$(1)/logs/check_floorplan.log 2>&1 \
	  || status=1; \
	grep '^check' $(BUILD)/$(1)/logs/check_floorplan.log;
endef

check-floorplan: $(LANE_DIR)/3_place.odb $(TOP_DIR)/3_place.odb
	@status=0; \
	$(call check_floorplan,$(LANE)) \
	$(call check_floorplan,$(TOP)) \
	exit $$status

check-slack: $(LANE_DIR)/3_place.odb $(TOP_DIR)/3_place.odb
	@tclsh scripts/check_slack.tcl $(BUILD) 3_place $(LANE) $(TOP)

check-routed: $(LANE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	@tclsh scripts/check_slack.tcl $(BUILD) 6_final $(LANE) $(TOP)

signoff-early: $(LANE_DIR)/3_place.odb $(TOP_DIR)/3_place.odb
	@for level in $(LANE) $(TOP); do \
	  echo "signoff early $$level: started $$(date +%T)"; \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/3_place.def \
	    > $(BUILD)/$$level/logs/signoff_early.log 2>&1 || status=1; \
	  tail -3 $(BUILD)/$$level/logs/signoff_early.log; \
	done; exit $${status:-0}

# Pictures of the placed levels, written where the documents take them
PICTURES := $(BUILD)/pictures
pictures: $(PICTURES)/$(LANE)_placed.png $(PICTURES)/$(TOP)_placed.png
$(PICTURES)/%_placed.png: $(BUILD)/%/3_place.odb
	@mkdir -p $(@D)
	@PICTURE_DEF=$(BUILD)/$*/3_place.def PICTURE_LEFS="$(CHECK_LEFS_$*)" PICTURE_WIDTH=800 \
	  PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1
	@echo "picture $*: $@"

# Pictures of the final GDS of each level, its routing layers M2 to M9
pictures-final: $(PICTURES)/$(LANE)_final.png $(PICTURES)/$(TOP)_final.png
$(PICTURES)/%_final.png: $(BUILD)/%/6_final.gds scripts/picture_gds.py
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r scripts/picture_gds.py -rd gds=$< -rd width=1600 \
	  -rd png=$(abspath $@) > $(BUILD)/$*/logs/picture_final.log 2>&1 \
	  || { tail -5 $(BUILD)/$*/logs/picture_final.log; exit 1; }
	@grep '^picture:' $(BUILD)/$*/logs/picture_final.log

# Continuous integration: the benches, coverage, mutants and checks of every
# level, the flow at full size through detailed routing and extraction, the
# checks of the placed and routed levels, and the equivalence of each level's
# final netlist with its RTL. The sign-off runs of the benches and mutants go
# on beside the flow, each on a few cores.
CI_SIGNOFF_JOBS ?= 3
CI_EQUIV_BUDGET ?= 1200
ci-flow: place check-slack lane-final top-final check-routed

ci:
	@passed=0; failed=0; \
	step() { echo "ci: $$1"; if "$${@:2}"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$1 failed"; fi; }; \
	mkdir -p $(BUILD)/ci; \
	for level in $(LANE) $(TOP); do \
	  echo "ci: $$level lock, design, bench, coverage and mutants started $$(date +%T), log in $(BUILD)/ci/$$level.log"; \
	  { signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) \
	      --out $(BUILD)/ci/$$level > $(BUILD)/ci/$$level.log 2>&1; echo $$? > $(BUILD)/ci/$$level.status; } & \
	done; \
	step "unit benches" $(MAKE) --no-print-directory unit; \
	step "four-state reset check" $(MAKE) --no-print-directory xcheck; \
	step "texel latency check" $(MAKE) --no-print-directory latency-check; \
	step "reset load check" $(MAKE) --no-print-directory reset-load-check; \
	step "clock gate copy merge check" $(MAKE) --no-print-directory gate-copies-check; \
	step "flow through detailed routing" $(MAKE) --no-print-directory ci-flow; \
	step "SLVT share of the synthesized levels" $(MAKE) --no-print-directory slvt-check SLVT_STAGE=1_synth; \
	if [ -f $(TOP_DIR)/3_place.odb ]; then \
	  step "early sign-off of the placed levels" $(MAKE) --no-print-directory signoff-early; \
	  step "floorplan and scan check" $(MAKE) --no-print-directory check-floorplan; \
	fi; \
	if [ -f $(LANE_DIR)/6_final.v ]; then \
	  step "scan shift simulation of the lane" $(MAKE) --no-print-directory scan-check-lane; \
	fi; \
	if [ -f $(TOP_DIR)/6_final.v ]; then \
	  step "scan shift simulation of the top" $(MAKE) --no-print-directory scan-check-top; \
	fi; \
	for level in $(LANE) $(TOP); do \
	  step "equivalence of the final $$level" $(MAKE) --no-print-directory equiv-judged LEVEL=$$level \
	    NETLIST=$(BUILD)/$$level/6_final.v EQUIV_BUDGET=$(CI_EQUIV_BUDGET); \
	done; \
	wait; \
	for level in $(LANE) $(TOP); do \
	  tail -4 $(BUILD)/ci/$$level.log; \
	  step "$$level lock, design, bench, coverage and mutants" test "$$(cat $(BUILD)/ci/$$level.status 2>/dev/null)" = 0; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Prove a level's netlist, where a failure or an undecided proof passes only
# when signoff/pending lists equiv.LEVEL, as the flow's figures do
equiv-judged:
	@if $(MAKE) --no-print-directory equiv; then exit 0; fi; \
	if grep -q "^equiv\.$(LEVEL) " signoff/pending; then \
	  echo "equiv $(LEVEL): open (pending as equiv.$(LEVEL))"; \
	else \
	  echo "equiv $(LEVEL): FAILED, and signoff/pending does not list equiv.$(LEVEL)"; exit 1; \
	fi

# Sign-off of every level from an empty build folder: the flow to GDS, the
# sign-off command on the lane and then on the top, and the project's own
# checks. Its failures are the next work.
signoff:
	rm -rf $(BUILD)/$(LANE) $(BUILD)/$(TOP) $(BUILD)/signoff
	$(MAKE) --no-print-directory lane-gds top-gds
	@mkdir -p $(BUILD)/signoff; \
	status=0; \
	for level in $(LANE) $(TOP); do \
	  echo "signoff $$level: started $$(date +%T)"; \
	  signoff run signoff/$$level.toml --out $(BUILD)/signoff/$$level > $(BUILD)/signoff/$$level.log 2>&1 || status=1; \
	  tail -2 $(BUILD)/signoff/$$level.log; \
	done; \
	$(MAKE) --no-print-directory own-checks scan-check || status=1; \
	exit $$status

# Cell counts at both values of PIXELS, each level built at that value
COUNTS := $(BUILD)/counts
counts:
	$(MAKE) --no-print-directory lane-synth top-synth BUILD=$(COUNTS)/p1 TOP_LANE_LIB=
	$(MAKE) --no-print-directory lane-synth top-synth BUILD=$(COUNTS)/p2 TOP_LANE_LIB= PIXELS=2
	@for p in p1 p2; do for level in $(LANE) $(TOP); do \
	  echo "$$p $$level $$(tr '\n' ' ' < $(COUNTS)/$$p/$$level/reports/synth_counts.txt)"; done; done \
	  | tee $(COUNTS)/counts.txt

clean:
	rm -rf $(BUILD)/$(LANE) $(BUILD)/$(TOP) $(BUILD)/counts $(BUILD)/pictures

# Print the flow's environment, for a session by hand: eval $(make -s env)
env:
	@$(foreach v,FLOW_PLATFORM FLOW_TECH_LEF FLOW_CELL_LEFS FLOW_LIBS_SS FLOW_LIBS_FF FLOW_LIBS_TT FLOW_THREADS FLOW_HOOKS FLOW_DONT_USE,echo 'export $(v)="$($(v))";';)
