# Rigel-DSP synthesis settings for OpenROAD-flow-scripts

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rigel
export DESIGN_NICKNAME = rigel

RIGEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MAC_SLOTS ?= 2

# Sources
export SYNTH_HDL_FRONTEND = slang
RTL_FILES ?= $(RIGEL_ROOT)/rtl/rigel_pkg.sv \
             $(filter-out %/rigel_pkg.sv,$(sort $(wildcard $(RIGEL_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES)
export VERILOG_TOP_PARAMS = MAC_SLOTS $(MAC_SLOTS)
export SDC_FILE = $(RIGEL_ROOT)/constraints/rigel_flow.sdc

# SRAM views from the PDK
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
# The PDK has no -40 C view of these macros, so the fast corner uses the -55 C one.
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Mapping
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
