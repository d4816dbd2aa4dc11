# The slice's SRAM row, west to east: the own-rate banks in three pairs, then the first two
# coarse banks stacked in one column beside the third. In a pair the west column is mirrored,
# so that both pin edges face the channel between them. Returns {width {instance orient x
# drop} ..}, with x from the row's west end and drop from the row's top to the macro's top.
proc slice_sram_row {channel} {
  set block [ord::get_db_block]
  set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set own {}
  set coarse {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeram_256x128 { lappend own [$inst getName] }
      fakeram_256x64 { lappend coarse [$inst getName] }
    }
  }
  if {[llength $own] != 6 || [llength $coarse] != 3} {
    error "sram_row: expected 6 fakeram_256x128 and 3 fakeram_256x64, found [llength $own] and [llength $coarse]"
  }
  set own [lmap name [lsort -dictionary $own] {$block findInst $name}]
  set coarse [lmap name [lsort -dictionary $coarse] {$block findInst $name}]

  set pairs [list \
    [list [lrange $own 0 0] [lrange $own 1 1]] \
    [list [lrange $own 2 2] [lrange $own 3 3]] \
    [list [lrange $own 4 4] [lrange $own 5 5]] \
    [list [lrange $coarse 0 1] [lrange $coarse 2 2]]]
  set x 0.0
  set placed {}
  foreach pair $pairs {
    foreach column $pair orient {MY R0} {
      set drop 0.0
      foreach inst $column {
        lappend placed [list $inst $orient $x $drop]
        # Stacked banks keep a gap, since a pin at a bank's lower corner is too close to the
        # bank below for the router to reach it within the spacing rule
        set drop [expr {$drop + [[$inst getMaster] getHeight] / $microns + 1.08}]
      }
      set x [expr {$x + [[[lindex $column 0] getMaster] getWidth] / $microns}]
      if {$orient eq "MY"} {
        set x [expr {$x + $channel}]
      }
    }
  }
  return [list $x $placed]
}
