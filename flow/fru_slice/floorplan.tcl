# Slice floorplan: SRAM row, pins and scan cells

source $::env(SCAN_TCL)
source $::env(LEVEL_DIR)/sram_row.tcl

set block [ord::get_db_block]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / $microns}]
set core_right [expr {[$core xMax] / $microns}]
set core_top [expr {[$core yMax] / $microns}]
set die_top [expr {[$die yMax] / $microns}]

# SRAM row under the top band, in the middle of the core
lassign [slice_sram_row $::env(SLICE_SRAM_CHANNEL)] row_width placed
set row_left [expr {$core_left + round(($core_right - $core_left - $row_width) / 2 / 0.054) * 0.054}]
set row_top [expr {$core_top - $::env(SLICE_TOP_BAND)}]
foreach entry $placed {
  lassign $entry inst orient x drop
  set height [expr {[[$inst getMaster] getHeight] / $microns}]
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr {$row_left + $x}] [expr {$row_top - $drop - $height}]]
  $inst setPlacementStatus LOCKED
}

# Pins
# Ports in the order given, spread evenly along the edge between two x positions
proc place_edge_pins {names y layer from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set x [expr {$from + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "$name\\\[*" [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  lsort -dictionary $bits
}

# The distribution comes from the north band, with clock, reset, credit and scan inputs in
# the middle of it, where the slice's clock gate sits in the band
set in_data [bus in_data]
set north [concat [lrange $in_data 0 127] \
  in_valid [bus in_kind] [bus in_col] [bus in_rate] in_last in_credit clk rst_n \
  scan_en test_mode [bus scan_in] [lrange $in_data 128 end]]
place_edge_pins $north $die_top M5 [expr {$core_left + 2}] [expr {$core_right - 2}]

# Pixels leave to the south band, where the merge grants lines and the clamps sit
set out_data [bus out_data]
set south [concat [lrange $out_data 0 29] out_valid idle line_grant [bus scan_out] [lrange $out_data 30 end]]
place_edge_pins $south 0 M5 [expr {$core_left + 20}] [expr {$core_right - 20}]

# Scan
swap_to_scan_flops
