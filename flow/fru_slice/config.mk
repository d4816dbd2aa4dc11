# fru_slice: one hardened slice on VDD_SW

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export LEVEL_DIR = $(FLOW_DIR)/fru_slice

export DESIGN_NAME = fru_slice
export SDC_FILE = $(PROJECT_DIR)/constraints/fru_slice.sdc
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v

# Floorplan
# The nine SRAMs stand in one row under a band for the input FIFO. Each pair faces a
# channel that holds its write path, and the tap selects and filters fill the band below.
# The height is the plan's, so that the top's bands and bump rows stay put.
# Repair, the clock tree and hold buffers added 2.6 points of utilization from the floorplan
# to the final layout of run r06, so the floorplan aims that much under the 63% target.
export CORE_UTILIZATION_TARGET = 60.5
export SLICE_HEIGHT = 138.24
export SLICE_CORE_MARGIN = 1.08
export SLICE_TOP_BAND = 14
export SLICE_SRAM_CHANNEL = 16
export SLICE_ROW_END = 8
export MAX_ROUTING_LAYER = M6
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

include $(LEVEL_DIR)/place.mk
