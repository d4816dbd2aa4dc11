# After global placement at the top: the shared step, then a buffer on each input port that
# the port buffering passed over. fab_tvalid met logic with no buffer in runs r11 to r16:
# buffer_ports left it out as it does a port that it takes for constant or clock. The
# buffer is kept from later repair, which took it out again in run r22.

source [file join [file dirname [info script]] .. global_place.tcl]

set block [ord::get_db_block]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk_core clk_reg}} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      continue
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $microns}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $microns}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] / $microns + 1), [$core xMax] / $microns - 1)}]
  set y [expr {min(max($y, [$core yMin] / $microns + 1), [$core yMax] / $microns - 1)}]
  set buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] \
    -location [list $x $y] -buffer_name port_buffer]
  set_dont_touch $buffer
  puts "global_place: input [$bterm getName] buffered by [get_full_name $buffer] at [format {%.1f %.1f} $x $y]"
}
