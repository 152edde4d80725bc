export DESIGN_NAME = woad_tpr
export DESIGN_NICKNAME = woad_tpr
export PLATFORM = asap7

project_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export VERILOG_FILES ?= $(sort $(wildcard $(project_dir)/rtl/*.v))
export SDC_FILE ?= $(project_dir)/constraints/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# the platform defaults to the fast corner
export CORNER = WC

# the first threshold voltage gives the flops and the clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# the stock full and half adders make slow ripple chains at this size
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# module hierarchy is kept so that every cell carries its unit's path
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
