# Trial of hand-built clock trunks at the top, against the tree builder's own tree.
#
# Reads the top's placed database, puts clock buffers by hand, hangs the sinks of clk_core
# on them, runs the tree builder, and prints the clock arrival at the slow corner by region.
# TRIAL selects the structure:
#   builder   no hand buffers: the builder's own tree, as the flow builds it
#   fishbone  two trunks from the west end, one along each band, a buffer every STEP um, each
#             band's sinks on the nearest trunk buffer and the west end on a branch of its
#             own; the builder then builds below them and balances the whole clock
#   listed    the same trunks, with the builder given only the nets below them (-clk_nets),
#             so that each net is balanced on its own
#   express   one trunk along the north band that feeds only the four slice clock gates;
#             every other sink stays on the root, and the builder balances the whole clock
# Used by make trunk-trial; the flow does not read it. Figures: doc/plan.rst, Clock structure.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [glob $platform/lib/NLDM/*_SS_nldm_*.lib*] {
  if {![string match *FAKE* $library]} {
    read_liberty $library
  }
}
foreach library [glob $platform/lib/NLDM/fakeram*.lib] {
  read_liberty $library
}
read_liberty build/fru_slice/fru_slice_slow.lib
read_db build/fru_top/placed.odb
read_sdc constraints/fru_top.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set trial $::env(TRIAL)
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : 130}]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc trunk_buffer {name x y input} {
  global block dbu buffer
  set inst [odb::dbInst_create $block $buffer $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int(round($y / 0.27) * 0.27 * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  return $net
}

set clk_nets {}
if {$trial ne "builder"} {
  set port_net [$block findNet clk_core]
  set sinks [$port_net getITerms]
  foreach iterm $sinks {
    $iterm disconnect
  }
  set root [trunk_buffer trunk_root 4 27 $port_net]
  lappend clk_nets [$root getName]
  set sides [expr {$trial eq "express" ? {north 198.0} : {north 198.0 south 20.0}}]
  set taps {}
  foreach {side y} $sides {
    set previous $root
    set k 0
    for {set x 40} {$x < 1214} {set x [expr {$x + $step}]} {
      set previous [trunk_buffer trunk_${side}_$k $x $y $previous]
      lappend clk_nets [$previous getName]
      lappend taps [list $side $x $previous]
      incr k
    }
  }
  set west [expr {$trial eq "express" ? $root : [trunk_buffer trunk_west 85 110 $root]}]
  if {$west ne $root} {
    lappend clk_nets [$west getName]
  }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$trial eq "express" && ![string match u_slice_clock_gate_* [$inst getName]]} {
      $iterm connect $root
      continue
    }
    if {$trial ne "express" && $x < 170} {
      $iterm connect $west
      continue
    }
    set side [expr {$y > 109 ? "north" : "south"}]
    set best ""
    foreach tap $taps {
      lassign $tap tap_side tap_x tap_net
      if {$tap_side ne $side && $trial ne "express"} {
        continue
      }
      set distance [expr {abs($tap_x - $x)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $tap_net
        set best_distance $distance
      }
    }
    $iterm connect $best
  }
  # The nets behind clock gates are built only if listed
  set pending $clk_nets
  while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL" && [lsearch -exact $clk_nets [$gated getName]] < 0} {
          lappend clk_nets [$gated getName]
          lappend pending [$gated getName]
        }
      }
    }
  }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set arguments [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -max_skew 50]
if {$trial eq "listed"} {
  lappend arguments -clk_nets $clk_nets
}
clock_tree_synthesis {*}$arguments
estimate_parasitics -placement

set arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set inst [$block findInst [get_full_name $cell]]
  lassign [$inst getLocation] x y
  if {[string match fru_slice* [get_property $cell ref_name]]} {
    set key "slice pin [get_full_name $cell]"
  } elseif {$x < 170000} {
    set key "west end"
  } else {
    set key "[expr {$y < 109000 ? {south} : {north}}] band, x [expr {int($x / 1000.0 / 300) * 300}]"
  }
  dict lappend arrivals $key [get_property $pin arrival_max_rise]
}
foreach key [lsort [dict keys $arrivals]] {
  set values [lsort -real [dict get $arrivals $key]]
  puts [format "trunk_trial %s: %-28s %5d pins, %7.1f to %7.1f ps, mean %7.1f" $trial $key \
    [llength $values] [lindex $values 0] [lindex $values end] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
