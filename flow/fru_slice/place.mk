# fru_slice placement

export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export LONG_NET_LENGTH = 100
export LONG_NET_LAYERS = M4-M6
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
