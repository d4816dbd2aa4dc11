# fru_top clock tree, routing and GDS

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_DIR)/route.mk

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl

# Input ports keep their own buffer through repair
export KEEP_PORT_NETS = 1

# Clock tree
# The builder balances the top's registers against the slices' insertion delay from their
# views, but left 372 ps of skew (670 to 1,042 ps) in run r16, most of it behind the west
# end's clock gates; the skew is bounded here. CTS_ARGS replaces the flow's own flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 50
