# Armyworm-ME top global route: the clock trunk first, then every other net, with the guides kept in the database for
# the detailed route (route.tcl)

# Both corners in one session, as at the clock tree
set ::env(FLOW_CORNERS) {SS FF}
set top_input cts.odb
source flow/armyworm_me/load.tcl

# Port budgets against the built tree, with the clock stage's estimate in place while the constraints pick their
# reference registers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/armyworm_me.func.sdc
read_sdc constraints/armyworm_me.scan.sdc
set_propagated_clock [all_clocks]

# FastRoute (fastroute.tcl)
source flow/armyworm_me/fastroute.tcl
# Clocks on M2 to M7, as signals. A global route with them held to M4 to M7 (commit 3298d89, the tree's rules
# cleared) left 1,636 of overflow in the spine, against 160 for the route of runs/armyworm_me_route.rst with them on
# M2 to M7; back on M2 to M7, with the delay cells of the clock-tree stage, the route left 1,643
# (runs/armyworm_me_route2.rst), so the layer bound was not what raised the overflow, and that cause is not yet found.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
# M7 holds through wires only, in the spine and over the port bands, with no pins to reach, so less of it is kept
# back.
set_global_routing_layer_adjustment M7 0.10
# M6 over the port bands carries only the jogs from the buses to the spine, with no pins to reach. The partitions'
# M6 supply straps already take about five of the nine tracks in each gcell that they cross, and with a quarter held
# back those gcells kept three: 748 of the 1,490 gcells over capacity in the route of runs/armyworm_me_route2.rst are
# such horizontal gcells at 194 to 200 and 212 to 218 um.
set_global_routing_layer_adjustment M6 0.05

# The clock tree builder's non-default rules (double spacing) come off the clock nets. FastRoute disables such a rule
# on one congested net at a time (GRT-0273) and runs its congestion iterations again: the global route that printed
# it on two nets took 2 hours 22 minutes, against 58 minutes for a trial that printed none (runs/armyworm_me_route.rst),
# and in the partition each such round took 20 minutes or more (runs/search_partition_route4.rst).
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "non-default rules cleared on $cleared clock nets"
pin_access
global_route_trunk_first 30 $::env(TOP_BUILD)/route_congestion.rpt

# No repair and no timing report here. Timing was repaired at the clock tree with placement parasitics, and an
# incremental global route after repair ran for over 45 minutes on the partition, whose route needs fewer congestion
# iterations than this one. The trunk's routes of the first pass are no longer in the router's memory (their guides
# are in the database), so the global route's parasitics would miss them. Timing is read on the extracted wires in
# the final stage, and what they leave is for an ECO stage.

write_guides $::env(TOP_BUILD)/route.guide
write_db $::env(TOP_BUILD)/route_global.odb
