ifndef MMT_ROOT
  MMT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
export MMT_ROOT

export DESIGN_NAME = mmt
export PLATFORM = ihp-sg13g2

# sram views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# constraints
export SDC_FILE = $(MMT_ROOT)/flow/mmt.sdc
export MMT_SDC = $(SDC_FILE)

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(MMT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# Adders take Yosys's own Brent-Kung carry tree, because any value here leaves out the platform's
# Kogge-Stone map, and multipliers are Booth encoded. That gives 4,550 fewer cells, and the
# placement repair ends at +0.002 ns where it ended at -0.168 ns (run place41).
export SYNTH_OPERATIONS_ARGS = -booth
export ABC_CLOCK_PERIOD_IN_PS = 7518

# ABC leaves about half the netlist as buffers, placed blind. The floorplan removes them all, and
# repair after placement buffers again with real wires.
export REMOVE_ABC_BUFFERS = 1

# routing layers
export FASTROUTE_TCL = $(MMT_ROOT)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Settings by stage. The Makefile hashes each file with its stage's hooks, and a stage is
# redone when that content changes.
include $(MMT_ROOT)/flow/floorplan.mk
include $(MMT_ROOT)/flow/place.mk
include $(MMT_ROOT)/flow/cts.mk
include $(MMT_ROOT)/flow/route.mk
