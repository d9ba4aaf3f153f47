# Armyworm-ME top ECO, first session: the routed database's extraction (eco_in.SS.spef, eco_in.FF.spef), which the
# ECO round (eco.tcl) reads. A session of its own, whose database is not written: extraction orders every net's wire
# again and drops the detailed router's patches (the partition's final stage writes its database before it extracts
# for the same reason). The round of cc8b7e7 extracted in the session that then wrote eco_pre_route.odb, so every net
# that it kept lost its patches (affine[0]: 45 wire codes in route.odb, 18 after), and sign-off read 20,344 Min Area
# violations on M2 at the kept nets' via stacks (runs/armyworm_me_route7.rst).

set ::env(FLOW_CORNERS) {SS FF}
set top_input route.odb
source flow/armyworm_me/load.tcl

# The kit gives one set of extraction rules for every corner, so both files hold the same extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach corner $corners {
    write_spef $::env(TOP_BUILD)/eco_in.$corner.spef
}
