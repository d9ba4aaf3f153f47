# deliberate test bug: the placed top loses its supply connection rules, so new clock and hold buffers float
read_db $::env(TOP_BUILD)/placed.odb
foreach rule [[ord::get_db_block] getGlobalConnects] {
  odb::dbGlobalConnect_destroy $rule
}
write_db $::env(TOP_BUILD)/placed.odb
