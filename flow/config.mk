export DESIGN_NAME = amu
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform
export WORK_HOME = $(PROJECT_ROOT)/build/flow/orfs

# sources
AMU_RTL ?= $(PROJECT_ROOT)/rtl/amu_pkg.sv \
           $(filter-out %/amu_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(AMU_RTL)
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/amu_func.sdc
export SYNTH_HDL_FRONTEND = slang

# macros
AMU_MACROS = fakeram7_64x256 fakeram7_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(AMU_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(AMU_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SKIP_REPORT_METRICS = 1
