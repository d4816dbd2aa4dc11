# ECO on the routed database: surplus hold padding off late paths, setup and hold repair on
# extracted parasitics, then the clock
# pins' slew, each round rerouted and extracted again by the layout tool, then fill and the
# router's last pass on what markers remain. Run by the flow's 'run' target on 5_route.odb;
# writes ECO_ODB.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Port budgets follow the built tree, so the constraints are read again with it, once the
# wires are extracted: the reference register is chosen by its arrival when they are read
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers

# Hold padding from before routing
# Placement and the tree estimate the fabric port registers' clock some 20 ps later against
# the port budgets' reference than extraction does, so the earlier stages pad those inputs
# for hold that they don't need and miss setup by it (run r36: 7 hold buffers on
# fab_tdata[240], -45 ps setup and +70 ps hold). On each path that misses setup, its hold
# buffers go, largest first, while every buffer output on it keeps the hold margin by the
# extracted slack through it.
proc surplus_hold_buffers {margin} {
  set delay {}
  set room {}
  set removed {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    set chain {}
    foreach point [get_property $path points] {
      if {![regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> inst]} {
        continue
      }
      lappend chain $inst
      if {![dict exists $delay $inst]} {
        set out [get_pins $inst/Y]
        set in [get_pins $inst/A]
        dict set delay $inst [expr {max([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise],
          [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
        dict set room $inst [expr {[get_property $out slack_min] - $margin}]
      }
    }
    if {![llength $chain]} {
      continue
    }
    set budget [tcl::mathfunc::min {*}[lmap inst $chain {dict get $room $inst}]]
    foreach inst $chain {
      if {[dict exists $removed $inst]} {
        set budget [expr {$budget - [dict get $delay $inst]}]
      }
    }
    set by_delay [lsort -real -decreasing -index 1 [lmap inst $chain {list $inst [dict get $delay $inst]}]]
    foreach entry $by_delay {
      lassign $entry inst cost
      if {![dict exists $removed $inst] && $cost <= $budget} {
        dict set removed $inst 1
        set budget [expr {$budget - $cost}]
      }
    }
  }
  return [dict keys $removed]
}

follow_edits
set surplus [surplus_hold_buffers $::env(ECO_HOLD_MARGIN)]
puts "eco: [llength $surplus] hold buffers taken off late paths"
if {[llength $surplus]} {
  remove_buffers $surplus
  puts "eco: after that [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]"
}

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
