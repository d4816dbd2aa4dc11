# Slice die: the height is set, the width comes from the cell area after the scan swap

source $::env(SCAN_TCL)
source $::env(LEVEL_DIR)/sram_row.tcl

set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($microns * $microns)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.054
set margin $::env(SLICE_CORE_MARGIN)
set core_height [expr {$::env(SLICE_HEIGHT) - 2 * $margin}]
set core_width [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION_TARGET) / $core_height}]

# The SRAM row and a few tap columns at each end must fit
lassign [slice_sram_row $::env(SLICE_SRAM_CHANNEL)] row_width placed
set least_width [expr {$row_width + 2 * $::env(SLICE_ROW_END)}]
if {$core_width < $least_width} {
  puts [format "size: core widened from %.3f um to %.3f um, below the target utilization" $core_width $least_width]
  set core_width $least_width
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $core_width}] $::env(SLICE_HEIGHT)]
puts [format "size: cells %.1f um2 with scan, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
