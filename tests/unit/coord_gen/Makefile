# Coordinate generator unit testbench

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/coord_gen
RTL ?= $(ROOT)/rtl/lane
SEED ?= 1

SOURCES := \
	$(RTL)/lsr_coord_gen.v \
	$(RTL)/lsr_span_step.v \
	$(RTL)/lsr_tile_table.v \
	$(RTL)/lsr_divide.v \
	$(RTL)/lsr_recip_unit.v \
	$(RTL)/lsr_scale_mult.v \
	$(RTL)/lsr_endpoint_fifo.v \
	$(RTL)/lsr_interp.v \
	$(RTL)/lsr_texel_clamp.v \
	$(RTL)/lsr_texel_axis.v \
	coord_gen_bench.sv \
	tb_coord_gen.sv

VERILATOR_FLAGS := --binary --timing -j 4 --top-module tb_coord_gen -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC

# Compile lightly; the runs take well under a second
VERILATOR_FLAGS += -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1

.PHONY: test clean

test: $(BUILD)/Vtb_coord_gen
	$(BUILD)/Vtb_coord_gen +seed=$(SEED)

$(BUILD)/Vtb_coord_gen: $(SOURCES)
	mkdir -p $(BUILD)
	$(SIM_VERILATE) $(VERILATOR_FLAGS) -Mdir $(BUILD) $(SOURCES)

clean:
	rm -rf $(BUILD)
