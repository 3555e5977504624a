export PLATFORM = sky130hd
export DESIGN_NAME = ipoh_txf
export DESIGN_NICKNAME = ipoh_txf_sky130

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8

export NUM_CORES = 8

# SOURCES AND CONSTRAINTS
DESIGN_JSON ?= $(ROOT)/designs/ipoh_txf_sky130.json
export VERILOG_FILES = $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 9645

# LIBRARIES
# The SRAM has a typical view alone, which synthesis reads as a black box.
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib

# SYNTHESIS
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
