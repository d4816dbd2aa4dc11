# A copy of a placed slice with one SRAM turned back to R0 and the clock pin on the west
# edge, which check_floorplan must fail

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus LOCKED
    break
  }
}
place_pin -pin_name clk -layer M4 -location {0 60} -force_to_die_boundary
write_db $::env(BAD_ODB)
