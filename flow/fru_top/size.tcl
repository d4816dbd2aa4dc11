# Top die from the slice's outline: west end, four slices with channels, a band each side

set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set slice [[ord::get_db] findMaster fru_slice]
set slice_width [expr {[$slice getWidth] / $microns}]
set slice_height [expr {[$slice getHeight] / $microns}]

# The macro placer puts each slice on the track grid, a little east of where it is asked
set margin $::env(TOP_CORE_MARGIN)
set row_right [expr {$::env(TOP_WEST_END) + 4 * $slice_width + 3 * $::env(TOP_SLICE_CHANNEL)}]
set die_width [expr {ceil(($row_right + 1.0 + $margin) / 0.054) * 0.054}]
set die_height [expr {2 * $::env(TOP_BAND) + $slice_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "size: slice %.3f x %.3f um, die %.3f x %.3f um" $slice_width $slice_height $die_width $die_height]
