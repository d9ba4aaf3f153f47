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
# extraction. They are written, not read back: this database comes from the DEF, whose instance names hold the
# hierarchy's '/', and reading its own extraction back gave over 1,000 warnings that an instance was not found
# (STA-1648, until the message limit stopped them, on the build of 90851e1), so the timing that this session printed
# was not the layout's. Sign-off times the layout from its own extraction, and the flat timing check
# (scripts/check_flat_timing.tcl) reads these files with final.v.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach corner $corners {
    write_spef $::env(TOP_BUILD)/final.$corner.spef
}
