# fru_top placement

export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
export LONG_NET_LENGTH = 100
export LONG_NET_LAYERS = M5-M7
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/edge_cells.tcl
