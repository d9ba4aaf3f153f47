# Armyworm-ME top global route

set top_input placed.odb
source flow/armyworm_me/load.tcl

# Top signals stay on M2 to M7
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
# M7 holds through wires only, in the spine and over the port bands, with no pins to reach, so less of it is kept back.
set_global_routing_layer_adjustment M7 0.10

# FastRoute (fastroute.tcl)
source flow/armyworm_me/fastroute.tcl
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(TOP_BUILD)/groute_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(TOP_BUILD)/groute.odb
