# Search partition routing

# Both corners in one session, so that hold is repaired where it is shortest
set ::env(FLOW_CORNERS) {SS FF}
source flow/common/libraries.tcl
read_db build/search_partition/cts.odb
source flow/common/cells.tcl

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Port budgets against the built tree, with the clock stage's estimate in
# place while the constraints pick their reference registers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/search_partition.func.sdc
read_sdc constraints/search_partition.scan.sdc
set_propagated_clock [all_clocks]
source flow/search_partition/repair.tcl

# M6 over the port band belongs to the top's jogs onto its M7 buses, so no
# signal of the partition runs there. The blockage stays in the database
# through the ECO stage and comes off in the final stage.
source flow/search_partition/outline.tcl
set die [$block getDieArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
  [expr {[$die xMax] - round($port_band * $microns)}] [$die yMin] [$die xMax] [$die yMax]

# M7 and above belong to the top. Clocks stay on M4 to M6, whose resistance
# is about half that of M2 and M3.
set_routing_layers -signal M2-M6 -clock M4-M6

# Lower layers held back for pin access. With the platform's flat 0.25 the
# global route had no overflow, but the detailed router's first pass took
# 20 minutes and left 12,078 violations. These values moved a sixth of the M2
# wiring up, and the first pass left 9,305 in 16 minutes, still mostly
# end-of-line keep-outs and shorts on M2.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M6 0.25

# Slew at placement parasitics first, with a 10% margin, since after
# extraction 57 pins of the first routed partition were over the limit.
set before [master_names]
repair_design -slew_margin 10
legalize $before
check_placement -verbose

# The clock tree builder's non-default rules (double spacing) come off the
# clock nets. After the repairs below, the second global route could not
# remove its overflow in 50 iterations, and FastRoute then disables the rule
# of one congested clock net at a time (GRT-0273, first on clk) and runs its
# 50 iterations again, for 20 minutes or more a round. The incremental routes
# of earlier runs were slow with the rules cleared too
# (runs/search_partition_cts2.rst), so the rules are not the whole cost; with
# them off the second route ends after its 30 iterations, overflow or not,
# and the detailed router takes what overflow is left.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "non-default rules cleared on $cleared clock nets"

pin_access
global_route -congestion_report_file build/search_partition/route_congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
report_timing_summary "at global route, before repair"

# Slew and hold again at the global route's parasitics, then one global route
# of every net from scratch. Setup is left to the ECO stage. The incremental
# global route after each repair was the slow part of this stage: after a
# setup repair (38 buffers, 121 cells resized, 3 cloned) it ran for 45 minutes
# without ending once the port band's M6 was blocked; after hold repair it
# took about 40 minutes on the clock tree of runs/search_partition_route3.rst
# and had not ended after 2 hours 27 minutes on the tree with its outliers
# placed (runs/search_partition_cts2.rst), against a few minutes for the first
# global route of every net. The nets that the repairs add have no global
# route until the second one, so the repairs see them without wire. Repaired
# at placement parasitics only, the routed partition had 280 pins over the
# slew limit (up to 691 ps on 84 um nets from the source port's registers)
# and missed hold by 9 ps at FF.
set before [master_names]
repair_design -slew_margin 10
legalize $before
set before [master_names]
repair_timing -hold -hold_margin 10
legalize $before
check_placement -verbose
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
