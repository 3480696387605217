# Unit benches of the RTL units

include tools/sim.mk
export SIM_VERILATE

UNIT_BUILD ?= $(or $(BUILD),build)/unit
UNIT_SEED ?= 1

.PHONY: unit unit-coord unit-lane unit-pose-regs unit-cache unit-fetch

unit: unit-coord unit-lane unit-pose-regs unit-cache unit-fetch

unit-coord:
	@echo "unit: coordinate generator"
	@$(MAKE) --no-print-directory -C tests/unit/coord_gen test BUILD=$(abspath $(UNIT_BUILD))/coord_gen SEED=$(UNIT_SEED)

unit-lane:
	@echo "unit: lane"
	@BUILD_DIR=$(abspath $(UNIT_BUILD))/lane SEED=$(UNIT_SEED) sh tests/unit/lane/run.sh

unit-pose-regs:
	@echo "unit: pose unit and registers"
	@$(MAKE) --no-print-directory -C tests/unit/pose_regs BUILD=$(abspath $(UNIT_BUILD))/pose_regs SEED=$(UNIT_SEED)

unit-cache:
	@echo "unit: row-strip cache"
	@BUILD_DIR=$(abspath $(UNIT_BUILD))/row_cache SEED=$(UNIT_SEED) sh tests/unit/row_cache/run.sh
