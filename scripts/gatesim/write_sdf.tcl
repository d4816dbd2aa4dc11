# Delays of the routed top for the gate-level reset sweep

# The libraries are those of the slow corner. It spreads the core reset tree furthest in
# time, so the window in which one clock edge splits the registers between their reset and
# their next value is at its widest there.
foreach library $::env(SDF_LIBERTY) {
  read_liberty $library
}

read_db $::env(SDF_DB)
read_spef $::env(SDF_SPEF)

# Functional mode, with the clock tree as built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

# The timer leaves out the asynchronous clear arcs of the reset synchronisers and the arcs
# from pins held by constants, which the SDF would give as 0, so their delays are worked
# out for the file
write_sdf -digits 2 -compute_unused_arcs $::env(SDF_FILE)
puts "write_sdf: done"
