# A copy of a layout (ODB_FILE) with one target spoiled (SPOIL), which check_targets must fail

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]

switch $::env(SPOIL) {
  utilization {
    # 1,200 um2 of unplaced buffers, about four points of the slice core
    set buffer [$db findMaster BUFx16f_ASAP7_75t_R]
    set area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $microns / $microns}]
    set count [expr {int(ceil(1200.0 / $area))}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $buffer spoil_buffer_$index
    }
    puts "added $count BUFx16f_ASAP7_75t_R"
  }
  slice_channels {
    # The easternmost slice 20 um further east
    set slice [$block findInst u_slice_3]
    lassign [$slice getLocation] x y
    set status [$slice getPlacementStatus]
    $slice setPlacementStatus PLACED
    $slice setLocation [expr {$x + 20 * $microns}] $y
    $slice setPlacementStatus $status
    puts "moved u_slice_3 east by 20 um"
  }
  slvt_share {
    # Every second cell that has an SLVT twin takes it, skipping those held by dont_touch
    set swapped 0
    set turn 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
        continue
      }
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL" || [$inst isDoNotTouch] || [string match TAPCELL* $name] ||
          [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
      }
      if {[incr turn] % 2} {
        $inst swapMaster $twin
        incr swapped
      }
    }
    puts "swapped $swapped cells to SLVT"
  }
  default {
    error "spoil_targets: unknown target $::env(SPOIL)"
  }
}
write_db $::env(BAD_ODB)
