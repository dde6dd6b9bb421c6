# OpenROAD-flow-scripts settings for the synthesis of dhp_chip

export DESIGN_NAME = dhp_chip
export DESIGN_NICKNAME = dhp
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# Sources in the order of design.json
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# Pads and macros
# The pads' and macros' slow views join the cells' slow view, so that ABC maps
# for the corner that setup is judged at.
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# Mapping
# Input pads would otherwise serve ABC as buffers. Flops map to sg13g2_dfrbp_1
# alone, whose scan twin is sg13g2_sdfrbp_1.
export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_dfrbpq_1 sg13g2_dfrbpq_2
export ABC_AREA = 1
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export DONT_BUFFER_PORTS = 1
