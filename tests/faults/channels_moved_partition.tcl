# deliberate test bug: partition 3 moved 20 um south, towards the top logic in slot 3
foreach stage {final route cts groute placed scan floorplan} {
  set database build/armyworm_me/$stage.odb
  if {[file exists $database]} {
    break
  }
}
read_db $database
set block [ord::get_db_block]
set step [expr {20 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[regexp {g_partition\\?\[3\\?\]} [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $step}]
    $inst setPlacementStatus FIRM
    puts "[$inst getName] moved 20 um south"
  }
}
write_db $database
