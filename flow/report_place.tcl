# Placed design: slack at the slow corner on estimated wires, cells by threshold, utilization

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(PLACE_REPORT)
report_wns -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_wns -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_design_area >> $report

# Cells by threshold, without taps
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} {
    dict incr counts $flavor
    incr total
  }
}
set channel [open $report a]
puts $channel "cells $total"
dict for {flavor count} $counts {
  puts $channel [format "cells_%s %d %.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $channel

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end \
  -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 >> $report
