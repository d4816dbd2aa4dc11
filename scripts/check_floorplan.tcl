# Holds a level's floorplan or placement (CHECK_DB) and the flow's settings to the floorplan
# and scan targets; exits 1 on a miss. Utilization is judged on the floorplan, before repair.

set failures 0
proc result {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

set level $::env(DESIGN_NAME)
set microns 1000.0

# Targets
# Slice: utilization, a top band over one SRAM row, pins on the north and south edges.
# Top: slices in one row with narrow channels and no cell among them, pins on three edges,
# the core reset with the fabric port.
# The slice's floorplan aims below the 63% of the specification, since repair, the clock
# tree and hold buffers add the rest by the final layout, where the 63% is checked.
set floorplan_utilization [expr {[info exists ::env(CORE_UTILIZATION_TARGET)] ? $::env(CORE_UTILIZATION_TARGET) : 0.0}]
dict set targets fru_slice [subst -nocommands {
  max_layer M6
  supply_pin_layers {M6}
  utilization $floorplan_utilization
  utilization_tolerance 1.0
  edges {north {in_* clk rst_n scan_en test_mode scan_in*} south {out_* idle line_grant scan_out*}}
}]
dict set targets fru_top {
  max_layer M7
  supply_pin_layers {M9}
  most_channel 12.0
  edges {north {fab_* rst_core_n} south {disp_*} west {*}}
}
set target [dict get $targets $level]
set least_channel 14.0

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Utilization at the floorplan: cells after the scan swap and macros, without taps
if {[dict exists $target utilization] && $::env(CHECK_STAGE) eq "floorplan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $microns / $microns}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $microns / $microns}]
  set utilization [expr {100.0 * $area / $core_area}]
  set goal [dict get $target utilization]
  result [expr {abs($utilization - $goal) <= [dict get $target utilization_tolerance]}] utilization \
    [format "%.1f%% of the core at the floorplan, target %.1f%%" $utilization $goal]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Routing layers: the flow's setting and the layers of the pins
set max_layer [dict get $target max_layer]
result [expr {$::env(MAX_ROUTING_LAYER) eq $max_layer}] routing_layers \
  "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), target $max_layer"
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr {![llength $high_pins]}] pin_layers \
  "[llength $high_pins] signal pins above $max_layer [lrange $high_pins 0 4]"
result [expr {[lsort [dict keys $supply_layers]] eq [lsort [dict get $target supply_pin_layers]]}] supply_pin_layers \
  "supply pins on [dict keys $supply_layers], target [dict get $target supply_pin_layers]"

# Pin sides: each port on the first edge whose patterns it matches
proc pin_edge {bterm die} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  dict for {edge patterns} [dict get $target edges] {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  set edge [pin_edge $bterm $die]
  if {$edge ne $wanted} {
    lappend misplaced "$name ($edge, not $wanted)"
  }
}
result [expr {![llength $misplaced]}] pin_sides "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# Macros: SRAMs unturned, each pin edge facing a channel of at least 14 um inside the core
set srams {}
set slices {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    lappend srams $inst
  } elseif {$master eq "fru_slice"} {
    lappend slices $inst
  }
}
set turned {}
set blocked {}
foreach sram $srams {
  set orient [$sram getOrient]
  set box [$sram getBBox]
  if {$orient ni {R0 MY MX R180}} {
    lappend turned "[$sram getName] $orient"
    continue
  }
  # The pins are on the west edge of the unmirrored macro
  if {$orient in {R0 MX}} {
    set reach_from [expr {[$box xMin] - round($least_channel * $microns)}]
    set reach_to [$box xMin]
  } else {
    set reach_from [$box xMax]
    set reach_to [expr {[$box xMax] + round($least_channel * $microns)}]
  }
  set free [expr {$reach_from >= [$core xMin] && $reach_to <= [$core xMax]}]
  foreach other [concat $srams $slices] {
    set other_box [$other getBBox]
    if {$other ne $sram && [$other_box xMin] < $reach_to && [$other_box xMax] > $reach_from &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set free 0
    }
  }
  if {!$free} {
    lappend blocked [$sram getName]
  }
}
result [expr {![llength $turned]}] macro_orientation "[llength $srams] SRAMs, turned: $turned"
result [expr {![llength $blocked]}] pin_channels \
  "SRAMs whose pin edge has no channel of $least_channel um: $blocked"

# Keep-outs: no cell within the row halo of a macro, none inside the slice row at the top
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $microns)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $microns)}]
set keep_outs {}
foreach macro [concat $srams $slices] {
  set box [$macro getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
if {[llength $slices]} {
  set row_boxes [lmap slice $slices {$slice getBBox}]
  set row_left [tcl::mathfunc::min {*}[lmap box $row_boxes {$box xMin}]]
  set row_right [tcl::mathfunc::max {*}[lmap box $row_boxes {$box xMax}]]
  set row_bottom [tcl::mathfunc::min {*}[lmap box $row_boxes {$box yMin}]]
  set row_top [tcl::mathfunc::max {*}[lmap box $row_boxes {$box yMax}]]
  lappend keep_outs [list $row_left $row_bottom $row_right $row_top]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result [expr {![llength $intruders]}] keep_outs \
  "[llength $intruders] cells in a macro halo or the slice row [lrange $intruders 0 4]"

# Top: slices west to east in one row, channels at most 12 um, a blockage over the row
if {[dict exists $target most_channel]} {
  set ordered [lmap index {0 1 2 3} {$block findInst u_slice_$index}]
  set widths {}
  set aligned 1
  for {set index 1} {$index < 4} {incr index} {
    set west [[lindex $ordered [expr {$index - 1}]] getBBox]
    set east [[lindex $ordered $index] getBBox]
    lappend widths [format %.3f [expr {([$east xMin] - [$west xMax]) / $microns}]]
    if {[$east yMin] != [$west yMin]} {
      set aligned 0
    }
  }
  set widest [tcl::mathfunc::max {*}$widths]
  set narrowest [tcl::mathfunc::min {*}$widths]
  result [expr {$aligned && $narrowest >= 0 && $widest <= [dict get $target most_channel]}] slice_channels \
    "channels $widths um, at most [dict get $target most_channel] um, one row: $aligned"
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $row_left && [$box xMax] >= $row_right && [$box yMin] <= $row_bottom && [$box yMax] >= $row_top} {
      set covered 1
    }
  }
  result $covered slice_blockage "a placement blockage covers the slice row: $covered"
}

# Scan: every flop that has a scan twin is a scan cell, and each scan input is driven by a
# scan cell or a scan_in port, through buffers and inverters at most
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]] || [string match *u_clamp_* [[$driver getInst] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      continue
    }
    if {[$master isBlock]} {
      return "block [[$driver getMTerm] getName]"
    }
    return "cell [$master getName]"
  }
  return ""
}
set plain 0
set loose {}
set chains 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]QNx[123]_} $master]} {
    incr plain
  }
  if {![string match SDF* $master]} {
    continue
  }
  set source [driver_through_buffers [[$inst findITerm SI] getNet]]
  # At the top a chain's segment starts behind the last slice's clamp
  if {[string match "port scan_in*" $source] || [string match "block scan_out*" $source]} {
    incr chains
  } elseif {![string match "cell SDF*" $source]} {
    lappend loose [$inst getName]
  }
}
set scan_ins [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
result [expr {$plain == 0}] scan_cells "$plain flops with a scan twin left unswapped"
if {$::env(CHECK_STAGE) eq "placed"} {
  result [expr {![llength $loose] && $chains == $scan_ins}] scan_chains \
    "$chains chains from $scan_ins scan inputs, [llength $loose] scan cells off a chain [lrange $loose 0 4]"
}

puts "check_floorplan $level $::env(CHECK_STAGE): $failures failed"
exit [expr {$failures ? 1 : 0}]
