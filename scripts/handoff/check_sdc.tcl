# One timing session of a level's netlist under a hand-off SDC, or under the constraints it came from

set started [clock seconds]
set summary [open $::env(CHECK_OUT) w]

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

# The original constraints need the mode and the built tree; a hand-off SDC reads alone
if {$::env(CHECK_MODE) ne ""} {
  set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
  set ::clock_tree_built 1
}
puts "check_sdc: reading $::env(CHECK_SDC)"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "check_sdc: error: $message"
  puts $summary "errors 1"
  close $summary
  exit 1
}
puts "check_sdc: read"
puts $summary "errors 0"

# Unconstrained endpoints, as the check prints them
puts "check_sdc: endpoints"
check_setup -verbose -unconstrained_endpoints
puts "check_sdc: endpoints end"

report_checks -path_delay min_max -digits 2

puts $summary "setup_wns [sta::worst_slack -max]"
puts $summary "hold_wns [sta::worst_slack -min]"

# Worst slack through each port
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $summary [join [list port [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]] "\t"]
}
close $summary
puts "check_sdc: done in [expr {[clock seconds] - $started}] s"
