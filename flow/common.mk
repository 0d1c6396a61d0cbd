PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
PDK_ROOT ?= /opt/pdk

export PLATFORM = sky130hd

# SOURCES
COMMON_RTL := $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))
ENGINE_RTL := $(COMMON_RTL) $(sort $(wildcard $(PROJECT_DIR)/rtl/engine/*.sv))
TOP_RTL := $(ENGINE_RTL) $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
ENGINE_SDC ?= $(PROJECT_DIR)/sdc/mvc_engine.sdc
TOP_SDC ?= $(PROJECT_DIR)/sdc/mvc_top.sdc

# KIT VIEWS
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8

# The SRAMs come with a typical view only, so the same Liberty stands in at
# both corners and every SRAM path figure at ss or ff is an estimate.
SRAM_VIEW_DIR := $(BUILD_DIR)/mvc_top/views
SRAM_LEFS := $(foreach m,$(SRAMS),$(SRAM_VIEW_DIR)/$(m).lef)
SRAM_LIBS := $(foreach m,$(SRAMS),$(SRAM_VIEW_DIR)/$(m)_TT_1p8V_25C.lib)

# CORNERS
export CORNERS = slow fast
SLOW_CELL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_CELL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
