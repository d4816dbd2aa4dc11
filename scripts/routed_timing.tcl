# Setup and hold slack of a final database on its extraction, for the one corner in CORNERS

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)

# The parasitics go in ahead of the constraints, so that the port budgets are taken from
# the mean arrival on the extracted clock tree
read_spef $::env(TIMING_SPEF)

# Only the layout mode is timed, since it is the one that the flow repairs: functional, with
# scan_en free and the scan inputs timed for hold only. The constraints take it when
# SIGNOFF_MODE is unset. The other modes are left to the sign-off command.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Drivers without parasitics
# A driver with no load (an unused SRAM or adder output) has no net in the extraction. One
# with loads would be timed on no wire at all, so it is counted and fails the check.
with_output_to_variable unannotated {report_parasitic_annotation -report_unannotated}
set loaded_unannotated 0
foreach line [split $unannotated \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "routed_timing: no pin or port $name in the report of unannotated drivers"
  }
  # An unconnected pin gives NULL for its net
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL}} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    puts "routed_timing: $name drives [llength $loads] loads with no parasitics"
    incr loaded_unannotated
  }
}
if {![regexp {Found ([0-9]+) partially unannotated drivers} $unannotated -> partial]} {
  error "routed_timing: the annotation report gives no count of partially annotated drivers"
}

# Figures
set figures [open $::env(TIMING_FIGURES) w]
puts $figures "corner $::env(CORNERS)"
puts $figures "mode layout"
foreach {kind delay} {setup max hold min} {
  puts $figures [format "%s_wns %.1f" $kind [sta::worst_slack -$delay]]
  puts $figures [format "%s_tns %.1f" $kind [sta::total_negative_slack -$delay]]
  puts $figures [format "%s_failing %d" $kind [sta::endpoint_violation_count $delay]]
}
puts $figures "unannotated_loaded $loaded_unannotated"
puts $figures "partially_annotated $partial"
close $figures

# Worst paths
set paths $::env(TIMING_PATHS)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $paths
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $paths
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 >> $paths
