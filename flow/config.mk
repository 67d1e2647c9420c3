# DESIGN

export DESIGN_NAME = lenoir_boa
export PLATFORM    = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/lenoir_pkg.sv \
                       $(filter-out $(PROJECT_ROOT)/rtl/lenoir_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE      = $(PROJECT_ROOT)/sdc/lenoir_boa_func.sdc

export WORK_HOME ?= $(PROJECT_ROOT)/build/flow

# VIEWS

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Synthesis maps against the slow corner, so that ABC sizes for the corner that sets the clock.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export CORNERS   = slow fast

# SYNTHESIS

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA           = 1

# ABC's buffers go when the netlist enters the floorplan (remove_buffers in flow/floorplan.tcl, as ORFS does with
# this setting), and placement repairs the nets again.
export REMOVE_ABC_BUFFERS = 1

export NUM_CORES ?= 8
