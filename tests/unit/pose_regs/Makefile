# Pose unit and register unit testbenches

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/pose_regs
RTL ?= $(ROOT)/rtl
SEED ?= 1
FLOW_HOME ?= /opt/orfs/flow
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELLS := $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
GATES := $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

COMMON := \
	$(RTL)/common/lsr_sync.v \
	$(RTL)/common/lsr_reset_sync.v \
	$(RTL)/common/lsr_clock_gate.v \
	$(GATES)

POSE_SOURCES := $(COMMON) $(CELLS) \
	$(RTL)/top/pose_unit.v \
	$(RTL)/top/pose_capture.v \
	$(RTL)/top/pose_receive.v \
	$(RTL)/top/pose_setup.v \
	tb_pose.sv

REGS_SOURCES := $(COMMON) $(CELLS) \
	$(RTL)/top/lsr_regs.v \
	$(RTL)/top/regs_ahb_port.v \
	$(RTL)/top/regs_file.v \
	$(RTL)/top/regs_config_core.v \
	$(RTL)/top/regs_status_core.v \
	$(RTL)/top/regs_status_hclk.v \
	$(RTL)/top/lsr_frame_ctl.v \
	tb_regs.sv

# Every flip-flop starts from a random value chosen by the seed
VERILATOR_FLAGS := --binary --timing -j 4 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style
RUN_FLAGS = +seed=$(SEED) +verilator+seed+$(SEED) +verilator+rand+reset+2

.PHONY: test pose regs clean

test: pose regs

pose: $(BUILD)/pose/Vtb_pose
	$(BUILD)/pose/Vtb_pose $(RUN_FLAGS)

regs: $(BUILD)/regs/Vtb_regs
	$(BUILD)/regs/Vtb_regs $(RUN_FLAGS)

$(BUILD)/pose/Vtb_pose: $(POSE_SOURCES)
	mkdir -p $(@D)
	$(SIM_VERILATE) $(VERILATOR_FLAGS) --top-module tb_pose -Mdir $(@D) $(POSE_SOURCES) > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

$(BUILD)/regs/Vtb_regs: $(REGS_SOURCES)
	mkdir -p $(@D)
	$(SIM_VERILATE) $(VERILATOR_FLAGS) --top-module tb_regs -Mdir $(@D) $(REGS_SOURCES) > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
