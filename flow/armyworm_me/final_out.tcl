# Armyworm-ME top final stage, third session: netlist, GDS with the partitions merged in, and extraction, from the
# final database (final_db.tcl)

set ::env(FLOW_CORNERS) {SS FF}
set top_input final.odb
source flow/armyworm_me/load.tcl
source flow/common/finish.tcl
set flavours {L R SL}

write_def $::env(TOP_BUILD)/final.def
write_logical_netlist $::env(TOP_BUILD)/final.v
stream_gds armyworm_me $::env(TOP_BUILD)/final.def $::env(TOP_BUILD)/final.gds $::env(TOP_BUILD)/final.lyt $flavours \
    [list $::env(TOP_PARTITION_LEF)] [list $::env(TOP_PARTITION_GDS)]

# Parasitics. The kit gives one set of extraction rules for every corner, so the slow and fast files hold the same
# extraction.
extract_and_read $::env(TOP_BUILD)/final
set ::clock_tree_built 1
read_sdc constraints/armyworm_me.func.sdc
read_sdc constraints/armyworm_me.scan.sdc
set_propagated_clock [all_clocks]

report_tns
foreach corner $corners {
    puts "setup at $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    puts "hold at $corner"
    report_checks -path_delay min -scenes $corner -format slack_only
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    -format full_clock_expanded > $::env(TOP_BUILD)/final_timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    -format full_clock_expanded >> $::env(TOP_BUILD)/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
