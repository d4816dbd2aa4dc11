# ECO on the routed database: setup and hold repair on extracted parasitics, then the clock
# pins' slew, each round rerouted and extracted again by the layout tool, then fill and the
# router's last pass on what markers remain. Run by the flow's 'run' target on 5_route.odb;
# writes ECO_ODB.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Port budgets follow the built tree, so the constraints are read again with it
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# A leaf on a long wire left one register clock pin over sign-off's slew in run r26
repair_clock_tree -max_slew $::env(ECO_CLOCK_SLEW) -extract_args [list -ext_model_file $::env(RCX_RULES)]
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set left [finish_route]
puts "eco: $left router markers left"

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(ECO_ODB)
