# PPF synthesis settings

# Design sources
# The SRAM model is for simulation only, since synthesis takes the macro from its Liberty view.
ifeq ($(PPF_RTL),)
PPF_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')
endif
export VERILOG_FILES = $(foreach file,$(filter-out %fakeram_256x128_model.v,$(PPF_RTL)),$(abspath $(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file))))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/ppf_flow.sdc
export PPF_SDC_FILE  = $(SDC_FILE)

# Libraries and corners
export ASAP7_USE_VT    = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_SCRIPT            = $(PROJECT_ROOT)/flow/synth.tcl
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA                = 0
export ADDER_MAP_FILE          =
export PPF_CLOCK_GATE_MIN_BANK = 8
