# Search partition, synthesis through ORFS

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = search_partition
export DESIGN_NICKNAME = search_partition

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 $(PROJECT_DIR)/scripts/flow_design.py files $(PROJECT_DIR)/designs/search_partition.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/search_partition.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 841.7

# SRAM views stay in the kit
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Synthesis at the slow corner, each module kept for placement by name
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Adders go through ABC's speed script as plain logic, since the stock map to
# FAx1 and HAxp5 is slow at this period.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# LVT first, so flops and clock buffers are LVT; SLVT stays under 28% of cells
export ASAP7_USE_VT = LVT RVT SLVT
