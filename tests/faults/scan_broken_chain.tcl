# deliberate test bug: one scan flop's scan input cut from its chain
read_db build/search_partition/place.odb
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr count
    if {$count == 500} {
      [$inst findITerm SI] disconnect
      break
    }
  }
}
write_db build/search_partition/place.odb
