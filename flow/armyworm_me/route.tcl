# Armyworm-ME top routing: global route with the clock trunk first, then detailed route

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

# FastRoute, with the partitions' M6 obstruction moved to the top (fastroute.tcl)
source flow/armyworm_me/fastroute.tcl
partition_m6_to_top
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
# M7 holds through wires only, in the spine and over the port bands, with no pins to reach, so less of it is kept
# back.
set_global_routing_layer_adjustment M7 0.10

pin_access
global_route_trunk_first 30 $::env(TOP_BUILD)/route_congestion.rpt

# No repair and no timing report here. Timing was repaired at the clock tree with placement parasitics, and an
# incremental global route after repair ran for over 45 minutes on the partition, whose route needs fewer congestion
# iterations than this one. The trunk's routes of the first pass are no longer in the router's memory (their guides
# are in the database), so the global route's parasitics would miss them. Timing is read on the extracted wires in
# the final stage, and what they leave is for an ECO stage.

write_guides $::env(TOP_BUILD)/route.guide
write_db $::env(TOP_BUILD)/route_global.odb

# The detailed router stops after 20 passes at the latest, and the violations that remain are counted in the log
# and in route_drc.rpt.
detailed_route \
    -output_drc $::env(TOP_BUILD)/route_drc.rpt \
    -drc_report_iter_step 4 \
    -droute_end_iter 20 \
    -verbose 1

check_supplies
report_open_nets
report_wire_length -summary -detailed_route

write_db $::env(TOP_BUILD)/route.odb
