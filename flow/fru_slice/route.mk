# fru_slice clock tree, routing and GDS

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_DIR)/route.mk

# Clock tree
# BUFx4 leaves with 12 to 14 registers gave 60 to 76 ps of clock slew at the typical corner
# in run r08 (sign-off's limit is 60), so the slice's tree starts at BUFx8
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
