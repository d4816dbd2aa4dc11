# fru_top: four hardened slices on VDD_SW, bands and west end on VDD

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export LEVEL_DIR = $(FLOW_DIR)/fru_top

export DESIGN_NAME = fru_top
export SDC_FILE = $(PROJECT_DIR)/constraints/fru_top.sdc
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export BLOCK_LEFS = $(PROJECT_DIR)/build/fru_slice/fru_slice.lef
export BLOCK_SLOW_LIBS = $(PROJECT_DIR)/build/fru_slice/fru_slice_slow.lib
export BLOCK_FAST_LIBS = $(PROJECT_DIR)/build/fru_slice/fru_slice_fast.lib
export BLOCK_TYPICAL_LIBS = $(PROJECT_DIR)/build/fru_slice/fru_slice_typical.lib

# Floorplan
# The slices stand in one row between a band along each long edge, with the register port,
# sequencer, maps and output buffers in the west end. Both follow from the slice's outline.
export TOP_WEST_END = 170
# The north band carries the four 256-bit distribution words and the south band the four
# returns with two band stages each. At 25 um both overflowed global routing in run r09,
# since over the slices only M7, a vertical layer, is free.
export TOP_BAND = 40
export TOP_SLICE_CHANNEL = 12
export TOP_CORE_MARGIN = 1.08
export TOP_SRAM_CHANNEL = 16
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/post_pdn.tcl
export SCAN_TCL = $(LEVEL_DIR)/scan.tcl

include $(LEVEL_DIR)/place.mk
