# Top floorplan: scan cells, slice row, west-end SRAMs, keep-outs and pins

source $::env(SCAN_TCL)
swap_to_scan_flops

set block [ord::get_db_block]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / $microns}]
set band $::env(TOP_BAND)

proc instances_of {master_name} {
  set block [ord::get_db_block]
  set names [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $master_name ? [$inst getName] : [continue]}
  }]
  lmap name [lsort -dictionary $names] {$block findInst $name}
}

proc place_locked {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
}

# Slices west to east, on the 48 nm grid of the M5 tracks that their pins stand on, with
# channels of at most the target
set slices [lmap index {0 1 2 3} {$block findInst u_slice_$index}]
set slice_width [expr {[[[lindex $slices 0] getMaster] getWidth] / $microns}]
set slice_height [expr {[[[lindex $slices 0] getMaster] getHeight] / $microns}]
set x [expr {ceil($::env(TOP_WEST_END) / 0.048) * 0.048}]
foreach slice $slices {
  place_locked $slice $x $band R0
  set x [expr {floor(([[$slice getBBox] xMax] / $microns + $::env(TOP_SLICE_CHANNEL)) / 0.048) * 0.048}]
}
set row_left [expr {[[[lindex $slices 0] getBBox] xMin] / $microns}]
set row_right [expr {[[[lindex $slices end] getBBox] xMax] / $microns}]

# No top cell inside the slice row, channels included: a blockage over it, and no rows
create_blockage -region [list $row_left $band $row_right [expr {$band + $slice_height}]]

# The placer packs the distribution's last registers against the slices' north pins. At
# full density the wires that turn down onto those pins could not be parted on M6 in
# run r10, so the first 10 um of the north band over the slices are kept for the cells
# locked at the pins, the taps and the repairs
create_blockage -region [list $row_left [expr {$band + $slice_height}] $row_right \
  [expr {$band + $slice_height + 10}]] -soft
set cut_left [expr {round($row_left * $microns)}]
set cut_bottom [expr {round($band * $microns)}]
set cut_top [expr {round(($band + $slice_height) * $microns)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_bottom || [$box yMin] >= $cut_top || [$box xMax] <= $cut_left} {
    continue
  }
  if {[$box xMin] < $cut_left} {
    set site [$row getSite]
    set sites [expr {($cut_left - [$box xMin]) / [$site getWidth]}]
    odb::dbRow_create $block "[$row getName]_west" $site [$box xMin] [$box yMin] \
      [$row getOrient] [$row getDirection] $sites [$row getSpacing]
  }
  odb::dbRow_destroy $row
}

# West end: a 30 um strip for the register port and sequencer, the two maps stacked with
# their pins east, a channel, then the output buffers, one line slot a row, each slot's two
# buffers facing a shared channel
set channel $::env(TOP_SRAM_CHANNEL)
set maps [instances_of fakeram_256x64]
set buffers [instances_of fakeram7_256x256]
set map_width [expr {[[[lindex $maps 0] getMaster] getWidth] / $microns}]
set map_height [expr {[[[lindex $maps 0] getMaster] getHeight] / $microns}]
set buffer_width [expr {[[[lindex $buffers 0] getMaster] getWidth] / $microns}]
set buffer_height [expr {[[[lindex $buffers 0] getMaster] getHeight] / $microns}]

# Stacked SRAMs keep two rows between them, since the lowest pin of the upper one is too
# close to the one below for the router to reach it within the spacing rule
set stack_gap 0.54
set map_left 30.024
set map_bottom [expr {round(($die_height / 2 - $map_height) / 0.27) * 0.27}]
place_locked [lindex $maps 0] $map_left [expr {$map_bottom + $map_height + $stack_gap}] MY
place_locked [lindex $maps 1] $map_left $map_bottom MY

set buffer_left [expr {$map_left + $map_width + $channel}]
set buffer_bottom [expr {round(($die_height / 2 - $buffer_height) / 0.27) * 0.27}]
foreach {west east} $buffers y [list [expr {$buffer_bottom + $buffer_height + $stack_gap}] $buffer_bottom] {
  place_locked $west $buffer_left $y MY
  place_locked $east [expr {$buffer_left + $buffer_width + $channel}] $y R0
}

# Pins
proc place_edge_pins {names edge layer from to} {
  set top [expr {[[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      north { set location [list $position $top] }
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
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

# Fabric port at the middle of the north edge over the slice row, one pin a micron. The core
# reset stands beside fab_tready, because its gate on fab_tready has to fit in the 440 ps
# that the fabric leaves. Its synchroniser at the west end is bounded by one period only,
# which the long wire back meets.
set fab_tdata [bus fab_tdata]
set fabric [concat [lrange $fab_tdata 0 127] fab_tvalid fab_tready rst_core_n [bus fab_tuser] fab_tlast \
  [lrange $fab_tdata 128 end]]
set middle [expr {($row_left + $row_right) / 2}]
set half [expr {[llength $fabric] / 2.0}]
place_edge_pins $fabric north M5 [expr {$middle - $half}] [expr {$middle + $half}]

# Display port on the south edge from the west end's read-out strip eastwards
set disp_data [bus disp_data]
set display [concat [lrange $disp_data 0 119] disp_valid disp_ready disp_sof disp_eol disp_eye \
  [lrange $disp_data 120 end]]
set start [expr {$row_left - 25}]
place_edge_pins $display south M5 $start [expr {$start + [llength $display]}]

# Everything else on the west edge, clocks in the middle
set west [concat [bus scan_in] scan_en test_mode rst_reg_n reg_req reg_we [bus reg_addr] [bus reg_wdata] \
  reg_ack [bus reg_rdata] clk_reg clk_core rail_good rail_off_req [bus scan_out]]
place_edge_pins [lreverse $west] west M4 5 [expr {$die_height - 5}]

# The level's settings of the layout tool, kept in the database for the later steps
if {[info exists ::env(LEVEL_TOOL_SETTINGS)] && $::env(LEVEL_TOOL_SETTINGS) ne ""} {
  source $::env(LEVEL_TOOL_SETTINGS)
}
