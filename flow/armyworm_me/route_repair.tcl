# Armyworm-ME top routing, first session: a global route and the repairs at its parasitics, written to
# route_repair.odb. The second session (route_global.tcl) routes every net again from that database, as in the
# partition (flow/search_partition/route_repair.tcl), since an incremental global route after repair ran for 40
# minutes to over 2 hours there.
#
# Until this session, the top was repaired only at the clock tree, on placement parasitics. Its routed layout of
# runs/armyworm_me_route4.rst then missed setup by 175.6 ps at SS (a dispatcher OA211x2 driving 60.6 fF), slew on
# 1,347 pins (the fill chain's wires from one row's stage to the next, about 115 um down the spine) and hold by 65.0 ps
# at FF, all on wires that placement had only estimated.

# Both corners in one session, so that hold is repaired where it is shortest
set ::env(FLOW_CORNERS) {SS FF}
set top_input cts.odb
source flow/armyworm_me/load.tcl
source flow/armyworm_me/repair.tcl

read_built_tree_constraints
report_top_timing "clock tree, placement parasitics"
report_register_clocks "clock tree, placement parasitics"

# One global route of every net, with the settings of route_global.tcl. That stage routes the clock nets first and
# the signals in a second pass, and the router then keeps only the second pass in memory: at its parasitics the clock
# nets had no route, the clk registers read 473.7 to 654.5 ps at SS against 696.6 to 761.4 ps at placement, and
# repair_design stopped on a net whose route reached one of its two pins (RSZ-0074). The guides read back
# (read_guides) give the router no routes for parasitics (GRT-0008). Here the clock nets share one pass with the
# signals, which the global route of runs/armyworm_me_route4.rst left without overflow.
source flow/armyworm_me/fastroute.tcl
top_route_settings
pin_access
global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $::env(TOP_BUILD)/route_repair_congestion.rpt
estimate_parasitics -global_routing
report_top_timing "first global route, before repair"
report_register_clocks "first global route"

# Slew and capacitance with 20% of margin, as in the partition, whose global route read a select net at 294.8 ps
# where sign-off's extraction read 350.9 ps (runs/search_partition_route4.rst)
set slew_margin 20
set before [master_names]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
legalize_new $before

# Setup, then hold with the kit's delay cells, as at the clock tree (cts.tcl). The cells that these repairs add have
# no global route until the second session's, so the repairs see their nets with placement's estimate.
set before [master_names]
repair_timing -setup -setup_margin 10 -skip_last_gasp
legalize_new $before
report_top_timing "after slew and setup repair"

set before [master_names]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10
legalize_new $before

# Slew once more, for the nets that a delay cell now splits (in the partition, a delay cell halfway along an input
# net drove the 60 um rest of it to 320 ps)
set before [master_names]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
legalize_new $before
check_placement -verbose
check_supplies
report_top_timing "after repair"
report_check_types -max_slew -max_capacitance -violators -scenes SS > $::env(TOP_BUILD)/route_repair_electrical.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    -format full_clock_expanded > $::env(TOP_BUILD)/route_repair_timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    -format full_clock_expanded >> $::env(TOP_BUILD)/route_repair_timing.rpt

write_db $::env(TOP_BUILD)/route_repair.odb
