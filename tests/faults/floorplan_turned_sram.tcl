# deliberate test bug: one window SRAM turned back to R0, its pins facing west
read_db build/search_partition/place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}
write_db build/search_partition/place.odb
