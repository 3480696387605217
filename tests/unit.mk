# Unit benches of the RTL units

include tools/sim.mk
export SIM_VERILATE

UNIT_BUILD ?= $(or $(BUILD),build)/unit
UNIT_SEED ?= 1

.PHONY: unit unit-coord unit-lane unit-pose-regs unit-cache unit-fetch unit-top-pixels

unit: unit-coord unit-lane unit-pose-regs unit-cache unit-fetch unit-top-pixels

# Run a bench and pass only when it exits 0 and its last count shows no
# failure: $(call unit_run,NAME,COMMAND)
define unit_run
	@echo "unit: $(1)"
	@mkdir -p $(UNIT_BUILD)
	@rm -f $(UNIT_BUILD)/$(1).status
	@{ $(2) && echo 0 > $(UNIT_BUILD)/$(1).status || echo $$? > $(UNIT_BUILD)/$(1).status; } 2>&1 \
	  | tee $(UNIT_BUILD)/$(1).log | grep -E '^(PASS|FAIL|\[|[0-9]+ passed)' || true
	@[ "$$(cat $(UNIT_BUILD)/$(1).status 2>/dev/null)" = 0 ] \
	  || { echo "unit: $(1) failed with exit $$(cat $(UNIT_BUILD)/$(1).status 2>/dev/null || echo lost)"; exit 1; }
	@grep -qE '^[0-9]+ passed, 0 failed' $(UNIT_BUILD)/$(1).log || { echo "unit: $(1) failed"; exit 1; }
	@! grep -qE '^[0-9]+ passed, [1-9][0-9]* failed' $(UNIT_BUILD)/$(1).log || { echo "unit: $(1) failed"; exit 1; }
endef

unit-coord:
	$(call unit_run,coord_gen,$(MAKE) --no-print-directory -C tests/unit/coord_gen test BUILD=$(abspath $(UNIT_BUILD))/coord_gen SEED=$(UNIT_SEED))

unit-lane:
	$(call unit_run,lane,env BUILD_DIR=$(abspath $(UNIT_BUILD))/lane SEED=$(UNIT_SEED) sh tests/unit/lane/run.sh)

unit-pose-regs:
	$(call unit_run,pose_regs,$(MAKE) --no-print-directory -C tests/unit/pose_regs BUILD=$(abspath $(UNIT_BUILD))/pose_regs SEED=$(UNIT_SEED))

unit-cache:
	$(call unit_run,row_cache,env BUILD_DIR=$(abspath $(UNIT_BUILD))/row_cache SEED=$(UNIT_SEED) sh tests/unit/row_cache/run.sh)

unit-fetch:
	$(call unit_run,row_fetch,env BUILD_DIR=$(abspath $(UNIT_BUILD))/row_fetch SEED=$(UNIT_SEED) sh tests/unit/row_fetch/run.sh)

# The top-level testbench's full_rate test on a top built with PIXELS = 2
unit-top-pixels:
	$(call unit_run,top_pixels,env BUILD_DIR=$(abspath $(UNIT_BUILD))/top_pixels RTL_DIR=$(abspath $(RTL_DIR)) SEED=$(UNIT_SEED) sh tests/unit/top_pixels/run.sh)
