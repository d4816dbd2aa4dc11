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

# Port reference registers of the flat run, from the top's session
if {$view eq "flat"} {
  foreach name $::env(FLAT_REFERENCES) {
    if {[llength [get_pins -quiet $name]] != 1} {
      puts "FAIL constraints: no single pin $name for a port reference"
      exit 1
    }
  }
}

# The top records the register that the sign-off helper's at_mean_arrival picks for each
# clock. The SDC sources the helper, which defines the procedure anew, so the trace is laid
# when the procedure is defined.
if {$view eq "fru_top"} {
  set references [open [file join $out references.txt] w]
  proc record_reference {command code result operation} {
    if {$code == 0 && [lindex $result 2] eq "-reference_pin"} {
      puts $::references "[lindex $result 1] [get_full_name [lindex $result 3]]"
    }
  }
  proc watch_helper {command code result operation} {
    if {[lindex $command 1] eq "at_mean_arrival"} {
      trace add execution at_mean_arrival leave record_reference
    }
  }
  trace add execution proc leave watch_helper
}

# Constraints of the level, as after the clock tree. A netlist from before the tree can only
# be timed with ideal clocks (FLAT_CLOCKS=ideal).
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
if {$view eq "fru_top"} {
  trace remove execution proc leave watch_helper
  close $references
}
puts "read in [expr {[clock seconds] - $started}] s"

# Slack of the whole design
foreach side {max min} {
  set wns($side) [sta::worst_slack -$side]
  set tns($side) [sta::total_negative_slack -$side]
  set failing($side) [sta::endpoint_violation_count $side]
}
puts "timed in [expr {[clock seconds] - $started}] s"

# Path selections: into a slice, out of one, and inside one from register to register
set selection(all) {{}}
if {$view ne "fru_slice"} {
  set slice_inputs [get_pins -of_objects $slices -filter "direction == input && name != clk"]
  set slice_outputs [get_pins -of_objects $slices -filter "direction == output"]
}
switch $view {
  flat {
    set selection(into) [list [list -through $slice_inputs]]
    set selection(from_slice) [list [list -through $slice_outputs]]
    set names [lmap slice $slices {get_full_name $slice}]
    foreach kind {clock_pins data_pins} {
      foreach pin [all_registers -$kind] {
        set owner [lindex [split [get_full_name $pin] /] 0]
        if {$owner in $names} {
          lappend registers($owner,$kind) $pin
        }
      }
    }
    set selection(inside) [lmap name $names {
      list -from $registers($name,clock_pins) -to $registers($name,data_pins)
    }]
  }
  fru_top {
    set selection(into) [list [list -to $slice_inputs]]
    set selection(from_slice) [list [list -through $slice_outputs]]
  }
  fru_slice {
    set selection(into) [list [list -from [get_ports -filter "direction == input && name != clk"]]]
    set selection(from_slice) [list [list -to [all_outputs]]]
    set selection(inside) [list [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
  }
}

# Worst path of each selection, and reports. A selection is a list of option sets, one for
# each slice where paths must stay inside one.
set report [file join $out paths.txt]
set channel [open $report w]
puts $channel "$view $mode $corner"
close $channel
set worst [open [file join $out worst.txt] w]
foreach direction {all into from_slice inside} {
  foreach side {max min} {
    set slack($direction,$side) none
    if {![info exists selection($direction)]} {
      continue
    }
    # A path found is only valid until the next search, so its figures are kept at once
    foreach options $selection($direction) {
      set paths [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        continue
      }
      set path [lindex $paths 0]
      set value [get_property $path slack]
      if {$slack($direction,$side) eq "none" || $value < $slack($direction,$side)} {
        set slack($direction,$side) $value
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set chosen $options
      }
    }
    if {$slack($direction,$side) ne "none"} {
      puts $worst [format "%s %s %.1f %s %s" $direction $side $slack($direction,$side) $start $end]
      if {$direction ne "all"} {
        report_checks {*}$chosen -path_delay $side -group_path_count 5 -format end -digits 1 >> $report
      }
      report_checks {*}$chosen -path_delay $side -group_path_count 1 -fields {slew capacitance} \
        -digits 1 >> $report
    }
  }
}
close $worst
check_setup -verbose -no_clock -unconstrained_endpoints >> $report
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
  into_setup [figure $slack(into,max)] into_hold [figure $slack(into,min)] \
  out_setup [figure $slack(from_slice,max)] out_hold [figure $slack(from_slice,min)] \
  inside_setup [figure $slack(inside,max)] inside_hold [figure $slack(inside,min)] \
  clocks $::env(FLAT_CLOCKS) seconds [expr {[clock seconds] - $started}]]]
close $channel
puts "done $view $mode $corner in [expr {[clock seconds] - $started}] s"
