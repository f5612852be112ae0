PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = frgw
export PLATFORM = ihp-sg13g2

# Release 1.4: the frozen RTL with its patches, copied by make sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/build/release/src/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/frgw_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# SYNTHESIS
# The area script maps for delay on this kit and gave the faster logic.
export ABC_AREA = 1
# The front end names each copy of frgw_tmr_reg after its instance, so the
# module's own keep_hierarchy attribute keeps the three copies apart, and
# the rest is flattened.
export SYNTH_HIERARCHICAL = 0
