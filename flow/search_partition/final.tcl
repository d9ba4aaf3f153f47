# Search partition fill, extraction, netlist and GDS

set ::env(FLOW_CORNERS) {SS FF}
source flow/common/libraries.tcl
read_db build/search_partition/eco.odb
source flow/common/cells.tcl
source flow/common/finish.tcl

set block [ord::get_db_block]
set flavours [lmap vt $::env(FLOW_VT) {string map {VT ""} $vt}]

fill_rows $flavours

# The port band's M6 blockage was for the partition's router only
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Database and DEF first, as extraction drops the router's patches
write_db build/search_partition/final.odb
write_def build/search_partition/final.def
write_logical_netlist build/search_partition/final.v
stream_gds search_partition build/search_partition/final.def build/search_partition/final.gds \
  build/search_partition/final.lyt $flavours {} {}

# Parasitics. The kit gives one set of extraction rules for every corner,
# so the slow and fast files hold the same extraction, and there is no
# separate typical file.
extract_and_read build/search_partition/final

# Timing with the extracted wires, each corner with its own file
set ::clock_tree_built 1
read_sdc constraints/search_partition.func.sdc
read_sdc constraints/search_partition.scan.sdc
set_propagated_clock [all_clocks]

report_tns
foreach corner $corners {
  puts "corner $corner"
  puts "setup at $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  puts "hold at $corner"
  report_checks -path_delay min -scenes $corner -format slack_only
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -format full_clock_expanded > build/search_partition/final_timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -format full_clock_expanded >> build/search_partition/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
