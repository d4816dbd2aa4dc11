# After the top's clock tree: the trunk's routing rule, then the shared step

# Every clock net that reaches no register clock pin is trunk, and gets twice the width and
# spacing on M4 to M7, where global routing keeps it
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
      set leaf 1
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "post_cts: $trunk trunk nets on the trunk rule"

# SRAM clock pins
# The shared step hangs each SRAM clock pin on the nearest leaf of the tree. At the top a
# BUFx4 leaf with twelve registers and an SRAM's pin gave those registers 130 ps of clock
# slew at the slow corner (run r31). Here each SRAM takes a BUFx8 of its own instead, fed
# from the net that feeds the nearest leaf, so it is clocked with that leaf's registers and
# loads none of them. The shared step then finds no pin left to join.
global sram_clock_pins
set block [ord::get_db_block]
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
proc clock_leaves {root} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$master isSequential] && ![$master isBlock]} {
        incr registers
      } elseif {[string match BUF* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$registers && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend leaves $driver
    }
  }
  return $leaves
}

set index 0
foreach entry $sram_clock_pins {
  lassign $entry pin root
  if {![info exists leaves($root)]} {
    set leaves($root) [clock_leaves $root]
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves($root) {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "post_cts: %s clk on its own buffer beside %s, %.1f um away" [[$pin getInst] getName] \
    [$best getName] [expr {$best_distance / 1000.0}]]
  incr index
}
set sram_clock_pins {}

# Input port buffers
# A repair after the tree took fab_tvalid's input buffer out in run r31, so the port met
# logic directly. Each input's buffer is kept from later repairs, and an input whose net
# reaches anything but one buffer gets one at its pin.
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" ||
      [$bterm getName] in {clk_core clk_reg}} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    set_dont_touch [get_cells [[[lindex $iterms 0] getInst] getName]]
    continue
  }
  if {![llength $iterms]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000) / $microns}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000) / $microns}]
  set buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer]
  set_dont_touch $buffer
  puts "post_cts: input [$bterm getName] buffered again by [get_full_name $buffer]"
}
global_connect
detailed_placement

source [file join [file dirname [info script]] .. post_cts.tcl]
