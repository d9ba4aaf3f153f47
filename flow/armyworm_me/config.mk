# Armyworm-ME top: ORFS settings for synthesis

TOP_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = armyworm_me
export PLATFORM = asap7

# Sources and views
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(TOP_ROOT)/constraints/armyworm_me.func.sdc
export ADDITIONAL_LEFS = $(TOP_PARTITION_LEF)
export ADDITIONAL_LIBS = $(TOP_PARTITION_LIB)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT
