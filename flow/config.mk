# ORFS settings for synthesis of olivinex_pe; the later stages are our own Tcl

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = olivinex_pe
export DESIGN_NICKNAME = olivinex_pe
export PLATFORM = ihp-sg13g2

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7142.857

# Macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
IO_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
                         $(IO_DIR)/lef/sg13g2_io.lef \
                         $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
                             $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# The clock is closed at the slow corner, so synthesis maps with its delays
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# Flat, because yosys 0.69 crashes in opt_clean when SYNTH_HIERARCHICAL is 1, with or
# without a minimum keep size. ABC's area script took 334 s against 522 s for the speed
# script, with 4% less cell area and fewer failing endpoints at zero wire load.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1

# Generic ABC pass without dc2, which turned the carry trees into ripple chains, and a
# final mapping with &nf, whatever script ABC_AREA picks
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth_adders.tcl

# ABC takes input pads for buffers unless they are barred
export DONT_USE_CELLS += sg13g2_IOPad*

export NUM_CORES ?= 4
