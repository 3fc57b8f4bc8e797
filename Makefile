DRAW_SLOTS ?= 16

RTL = rtl/ccu_pkg.sv $(filter-out rtl/ccu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC = constraints/ccu_func.sdc
SDC_SHIFT = constraints/ccu_shift.sdc
SDC_COMMON = constraints/ccu_common.sdc

BUILD_DIR = build
SYNTH_DIR = $(BUILD_DIR)/synth
SIZES_DIR = $(SYNTH_DIR)/sizes
SIZE_SLOTS = 16 32 48

.PHONY: all synth sizes
all: synth

include tools/tools.mk
-include flow/layout.mk

synth: $(SYNTH_DIR)/ccu.v

sizes: $(SIZES_DIR)/sizes.txt
