# Layout tool settings of fru_top, sourced by the floorplan hook and kept in the database for
# every later step.

# The top's core has room to spare: repair at the tree stage of run r18 found about 94,000
# um2 free, 15 times the area of its cells, and stopped where one percent of the period cost
# more than 1.9% of area at the default price (RSZ-9933). The tool's own advice for a core
# with room, where cell area counts for little, is 10 to 30.
set_opt_config -area_per_period 20

# Ports keep the flow's own buffering: with -keep_port_buffers 1 (run r20) the input buffers
# stood at their pins, and 331 fab_tdata paths and 27 fab_tvalid paths missed setup where run
# r18 had none; the global placement hook buffers the one input that port buffering passes over
