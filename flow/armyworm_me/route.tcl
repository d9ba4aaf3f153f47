# Armyworm-ME top routing: global route, repair at its parasitics, detailed route

# Both corners in one session, so that hold is repaired where it is shortest
set ::env(FLOW_CORNERS) {SS FF}
set top_input cts.odb
source flow/armyworm_me/load.tcl
source flow/common/finish.tcl

# Port budgets against the built tree, with the clock stage's estimate in place while the constraints pick their
# reference registers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/armyworm_me.func.sdc
read_sdc constraints/armyworm_me.scan.sdc
set_propagated_clock [all_clocks]

proc report_slack {title} {
    global corners
    puts "timing $title"
    report_worst_slack -max
    report_tns
    foreach corner $corners {
        puts "hold at $corner"
        report_checks -path_delay min -scenes $corner -format slack_only
    }
}

# Layers as in the global-route stage. The CUGR router keeps to the partition abstract's obstructions, which leave
# M6 open over each port band and M7 over the whole partition.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M7 0.10

pin_access
global_route -use_cugr -allow_congestion
estimate_parasitics -global_routing
report_slack "at global route"

# No repair here. On the global route of the clock-tree database the resizer could not build a net's tree from the
# CUGR routes (RSZ-0074, found route to 1 pins, expected 2), and while the route still overflows, its parasitics
# come from detours: the worst setup slack was -2,004 ps. Timing was repaired at the clock tree, with placement
# parasitics.

write_guides $::env(TOP_BUILD)/route.guide
write_db $::env(TOP_BUILD)/route_global.odb

# The detailed router stops after 12 passes, since the global route leaves overflow in the spine and its gaps for it
# to resolve, and the violations that remain are counted in the log and in route_drc.rpt.
detailed_route \
    -output_drc $::env(TOP_BUILD)/route_drc.rpt \
    -drc_report_iter_step 4 \
    -droute_end_iter 12 \
    -verbose 1

check_supplies
report_open_nets
report_wire_length -summary -detailed_route

write_db $::env(TOP_BUILD)/route.odb
