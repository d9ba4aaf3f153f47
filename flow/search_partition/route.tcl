# Search partition routing, second session: every net routed globally again
# from the repaired database of route_repair.tcl, then in detail

# Both corners in one session, as in the first
set ::env(FLOW_CORNERS) {SS FF}
source flow/common/libraries.tcl
read_db build/search_partition/route_repair.odb
source flow/common/cells.tcl

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/search_partition.func.sdc
read_sdc constraints/search_partition.scan.sdc
set_propagated_clock [all_clocks]
source flow/search_partition/repair.tcl
route_settings

pin_access
global_route -congestion_report_file build/search_partition/route_congestion_repaired.rpt -verbose -allow_congestion \
  -congestion_iterations 30
estimate_parasitics -global_routing
report_timing_summary "at global route, slew and hold repaired"
report_checks -path_delay min -scenes FF -format full_clock_expanded

# Antennas. The kit's technology LEF states no antenna rules and its
# libraries have no diode cell, so the check finds nothing and repair is
# only called if it does.
if {[check_antennas -report_file build/search_partition/route_antennas_global.rpt]} {
  repair_antennas -iterations 5
  check_placement -verbose
}

write_guides build/search_partition/route.guide

detailed_route \
  -output_drc build/search_partition/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file build/search_partition/route_antennas.rpt

check_supplies
report_open_nets
report_wire_length -summary -detailed_route
report_utilization
report_cell_mix

write_db build/search_partition/route.odb
