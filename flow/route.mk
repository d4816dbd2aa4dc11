# Clock tree, routing and GDS settings shared by both levels

# Clock tree
# The tree's own repair is skipped: the port budgets follow the built tree, so the
# constraints are read again first (post_cts.tcl), and the repair runs there.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Repair margins
# Flat timing reads hold inside a block a few picoseconds worse than the block alone
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 0

export SKIP_REPORT_METRICS = 1
