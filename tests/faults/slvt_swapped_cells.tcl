# deliberate test bug: every RVT cell of the partition swapped for its SLVT twin
foreach stage {final route cts place scan floorplan} {
  set database build/search_partition/$stage.odb
  if {[file exists $database]} {
    break
  }
}
read_db $database
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_R $name]} {
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "$swapped cells swapped to SLVT in $database"
write_db $database
