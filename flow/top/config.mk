PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/common.mk

export DESIGN_NAME = mvc_top
export DESIGN_NICKNAME = mvc_top

# SOURCES
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(TOP_SDC)
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_BLACKBOXES = mvc_engine
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_arrays.tcl
export ABC_CLOCK_PERIOD_IN_PS = 12500

# CORNERS
ENGINE_VIEW_DIR := $(BUILD_DIR)/mvc_engine/views
export SLOW_LIB_FILES = $(SLOW_CELL_LIB) $(SRAM_LIBS) $(ENGINE_VIEW_DIR)/mvc_engine_slow.lib
export FAST_LIB_FILES = $(FAST_CELL_LIB) $(SRAM_LIBS) $(ENGINE_VIEW_DIR)/mvc_engine_fast.lib

# FLOORPLAN AND ROUTING
export MAX_ROUTING_LAYER = met4
