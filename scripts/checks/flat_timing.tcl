# One timing session: the flat top with four slices, or one level alone, in one mode and corner

set view $::env(FLAT_VIEW)
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
set started [clock seconds]

# Libraries and netlists
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {$view eq "fru_slice"} {
  set design fru_slice
} else {
  set design fru_top
}
link_design $design

# Every instance must be a library cell or a slice, but for physical-only cells
set slices [get_cells -quiet -filter "ref_name == fru_slice" *]
set missing {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  if {[get_property $instance liberty_cell] in {"" NULL}} {
    set cell [get_property $instance ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      lappend missing "[get_full_name $instance] ($cell)"
    }
  }
}
if {[llength $missing]} {
  puts "FAIL link: [llength $missing] instances without a library cell [lrange $missing 0 4]"
  exit 1
}
if {$view ne "fru_slice" && [llength $slices] != 4} {
  puts "FAIL link: [llength $slices] slices in $design"
  exit 1
}

# Parasitics, one RC corner; each slice copy reads the slice's own extraction
if {$view eq "fru_slice"} {
  set port_spef $::env(FLAT_SLICE_SPEF)
} else {
  set port_spef $::env(FLAT_TOP_SPEF)
}
if {$port_spef ne ""} {
  read_spef $port_spef
}
if {$view eq "flat" && $::env(FLAT_SLICE_SPEF) ne ""} {
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
  }
}

# Constraints of the level, as after the clock tree. A netlist from before the tree can only
# be timed with ideal clocks (FLAT_CLOCKS=ideal).
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
puts "read in [expr {[clock seconds] - $started}] s"

# The SDC's port loads come after the extraction, and are only timed once the file that
# holds the ports is read again
if {$port_spef ne ""} {
  read_spef $port_spef
}

# Slack of the whole design
foreach side {max min} {
  set wns($side) [sta::worst_slack -$side]
  set tns($side) [sta::total_negative_slack -$side]
  set failing($side) [sta::endpoint_violation_count $side]
}
puts "timed in [expr {[clock seconds] - $started}] s"

# Paths across a slice boundary: into a slice and out of one
set into {}
set from_slice {}
switch $view {
  flat {
    set into [list -through [get_pins -of_objects $slices -filter "direction == input && name != clk"]]
    set from_slice [list -through [get_pins -of_objects $slices -filter "direction == output"]]
  }
  fru_top {
    set into [list -to [get_pins -of_objects $slices -filter "direction == input && name != clk"]]
    set from_slice [list -through [get_pins -of_objects $slices -filter "direction == output"]]
  }
  fru_slice {
    set into [list -from [get_ports -filter "direction == input && name != clk"]]
    set from_slice [list -to [all_outputs]]
  }
}
set report [file join $out paths.txt]
set channel [open $report w]
puts $channel "$view $mode $corner"
close $channel
set worst [open [file join $out crossing.txt] w]
foreach direction {into from_slice} {
  foreach side {max min} {
    set ends [find_timing_paths {*}[set $direction] -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      set crossing($direction,$side) [get_property $end slack]
      puts $worst [format "%s %s %.1f %s %s" $direction $side $crossing($direction,$side) \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    } else {
      set crossing($direction,$side) none
    }
    report_checks {*}[set $direction] -path_delay $side -group_path_count 5 -format end -digits 1 >> $report
    report_checks {*}[set $direction] -path_delay $side -group_path_count 1 -fields {slew capacitance} \
      -digits 1 >> $report
  }
}
close $worst
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_parasitic_annotation >> $report

# Summary line for the table
proc figure {value} {
  if {$value eq "none"} {
    return none
  }
  format %.1f $value
}
set channel [open [file join $out summary.txt] w]
puts $channel [join [list view $view mode $mode corner $corner \
  setup_wns [figure $wns(max)] setup_tns [figure $tns(max)] setup_failing $failing(max) \
  hold_wns [figure $wns(min)] hold_tns [figure $tns(min)] hold_failing $failing(min) \
  into_setup [figure $crossing(into,max)] into_hold [figure $crossing(into,min)] \
  out_setup [figure $crossing(from_slice,max)] out_hold [figure $crossing(from_slice,min)] \
  clocks $::env(FLAT_CLOCKS) seconds [expr {[clock seconds] - $started}]]]
close $channel
puts "done $view $mode $corner in [expr {[clock seconds] - $started}] s"
