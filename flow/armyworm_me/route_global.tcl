# Armyworm-ME top global route: the clock trunk first, then every other net, with the guides kept in the database for
# the detailed route (route.tcl). It routes every net again from the database that the repair session at the first
# global route's parasitics wrote (route_repair.tcl).

# Both corners in one session, as at the clock tree
set ::env(FLOW_CORNERS) {SS FF}
set top_input route_repair.odb
source flow/armyworm_me/load.tcl
source flow/armyworm_me/repair.tcl

read_built_tree_constraints

# FastRoute (fastroute.tcl), with the settings of every global route of the top
source flow/armyworm_me/fastroute.tcl
top_route_settings
pin_access
global_route_trunk_first 30 $::env(TOP_BUILD)/route_congestion.rpt

# No repair here: the repairs were made at the first global route's parasitics (route_repair.tcl), and an incremental
# global route after repair ran for over 45 minutes on the partition. Timing is read on the extracted wires in the
# ECO stage (eco.tcl).

write_guides $::env(TOP_BUILD)/route.guide
write_db $::env(TOP_BUILD)/route_global.odb

