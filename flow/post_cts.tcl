# After the clock tree: SRAM clock pins, port budgets on the built tree, setup and hold repair

source $::env(SCRIPTS_DIR)/util.tcl
set block [ord::get_db_block]

# Each SRAM clock pin joins the nearest leaf of the tree that the builder made on its own net.
# The search passes only the builder's buffers, never a clock gate, so no SRAM changes its
# enable, and a leaf counts only where it drives registers.
proc leaf_drivers {root} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$master isSequential] && ![$master isBlock]} {
        incr sinks
      } elseif {[string match BUF* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$sinks > 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend leaves $driver
    }
  }
  return $leaves
}

global sram_clock_pins
set leaf_cache {}
foreach entry $sram_clock_pins {
  lassign $entry pin root
  if {![dict exists $leaf_cache $root]} {
    dict set leaf_cache $root [leaf_drivers $root]
  }
  lassign [[$pin getInst] getLocation] x y
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaf_cache $root] {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "post_cts: no clock leaf found for [[$pin getInst] getName]"
  }
  set leaf_net [[$best findITerm Y] getNet]
  $pin connect $leaf_net
  puts [format "post_cts: %s clk on %s, %.1f um away" [[$pin getInst] getName] [$leaf_net getName] \
    [expr {$best_distance / 1000.0}]]
}

# Port budgets count from the tree's mean arrival at the port registers
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Input ports keep their own buffer: repair would move loads onto a port's net
if {[info exists ::env(KEEP_PORT_NETS)] && $::env(KEEP_PORT_NETS)} {
  foreach port [all_inputs] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      $net setDoNotTouch 1
    }
  }
}

set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
