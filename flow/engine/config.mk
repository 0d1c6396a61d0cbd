PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/common.mk

export DESIGN_NAME = mvc_engine
export DESIGN_NICKNAME = mvc_engine

# SOURCES
export VERILOG_FILES = $(ENGINE_RTL)
export SDC_FILE = $(ENGINE_SDC)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500

# CORNERS
export SLOW_LIB_FILES = $(SLOW_CELL_LIB)
export FAST_LIB_FILES = $(FAST_CELL_LIB)

# FLOORPLAN AND ROUTING
export MAX_ROUTING_LAYER = met4
