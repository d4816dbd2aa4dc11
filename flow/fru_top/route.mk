# fru_top clock tree, routing and GDS

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_DIR)/route.mk

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl

# Input ports keep their own buffer through repair
export KEEP_PORT_NETS = 1

# Clock tree: the shared hooks, with the trunk's wire estimate and routing rule. The
# builder's own options for this level are in the tools folder.
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
