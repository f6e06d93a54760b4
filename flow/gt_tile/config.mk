PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = gt_tile
export PLATFORM    = asap7

# SOURCES
export VERILOG_FILES      = $(shell $(PROJECT_DIR)/flow/scripts/rtl_files.sh $(PROJECT_DIR)/rtl gt_tile)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/flow/gt_tile/func.sdc

# CELLS
# LVT comes first, so flops, clock gates and clock buffers are LVT. SLVT is
# left to the logic that needs it and is counted at placement.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

# SYNTHESIS
# Yosys's own carry logic with the speed script gave the most register to
# register slack after placement (about 250 ps, against about 100 ps with the
# platform's full and half adder cells), and ABC_AREA = 1 took a quarter more
# cells for less slack.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# The cosh and cos tables are read as ROMs and mapped to logic, not to flops.
export SYNTH_MEMORY_MAX_BITS = 16384
