# fru_slice clock tree, routing and GDS

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_DIR)/route.mk
