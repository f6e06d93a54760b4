PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = escallonia_gt
export PLATFORM    = asap7

# SOURCES
# The tile is hardened on its own and enters the top as a black box with its
# abstract. Its timing model is left out of synthesis, because the front end
# keeps the tile's parameters on the instances and a Liberty cell has none.
TILE_VIEWS ?= $(PROJECT_DIR)/build/gt_tile/views
export VERILOG_FILES      = $(shell $(PROJECT_DIR)/flow/scripts/rtl_files.sh $(PROJECT_DIR)/rtl escallonia_gt)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = gt_tile
export SDC_FILE           = $(PROJECT_DIR)/flow/escallonia_gt/func.sdc
export ADDITIONAL_LEFS    = $(TILE_VIEWS)/gt_tile.lef

# CELLS
# LVT comes first, so flops, clock gates and clock buffers are LVT. SLVT is
# left to the logic that needs it and is counted at placement.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

# SYNTHESIS
# The sorter's comparators are faster as Yosys's own carry logic than as
# full and half adder cells, so the adder map is left empty.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
