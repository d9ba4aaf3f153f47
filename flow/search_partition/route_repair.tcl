# Search partition routing, first session: the global route and the repairs
# at its parasitics, written to route_repair.odb. The second session
# (route.tcl) routes every net again, globally and in detail. Within one
# session, a second global route after the repairs came out 10% longer than
# the first (367,770 against 332,842 um) with setup at -982.8 ps, against
# -41.0 ps before the repairs, and 305 of overflow; the earlier incremental
# routes of the repaired nets ran for 40 minutes to over 2 hours.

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

route_settings

# Slew at placement parasitics first. The margin is 20%: the global route's
# parasitics read a 104-load select net of the row aligner at 294.8 ps where
# sign-off's extraction read 350.9 ps, and with 10% that net and 25 others
# were left over the limit (runs/search_partition_route4.rst). After
# extraction 57 pins of the first routed partition had been over the limit.
set slew_margin 20
set before [master_names]
repair_design -slew_margin $slew_margin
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

# Slew and hold again at the global route's parasitics; the second session
# then routes every net from scratch. Setup is left to the ECO stage. The incremental
# global route after each repair was the slow part of this stage: after a
# setup repair (38 buffers, 121 cells resized, 3 cloned) it ran for 45 minutes
# without ending once the port band's M6 was blocked; after hold repair it
# took about 40 minutes on the clock tree of runs/search_partition_route3.rst
# and had not ended after 2 hours 27 minutes on the tree with its outliers
# placed (runs/search_partition_cts2.rst), against a few minutes for the first
# global route of every net. The nets that the repairs add have no global
# route until the second session's, so the repairs see them without wire. Repaired
# at placement parasitics only, the routed partition had 280 pins over the
# slew limit (up to 691 ps on 84 um nets from the source port's registers)
# and missed hold by 9 ps at FF.
set before [master_names]
repair_design -slew_margin $slew_margin
legalize $before
set before [master_names]
# Delay cells for hold, as at the clock tree (cts.tcl)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10
legalize $before
# Slew once more: a delay cell that hold repair put halfway along a fill_data
# input drove the 60 um rest of the net to 320 ps at its load in sign-off,
# and the input buffer there saw 327 ps (runs/search_partition_route4.rst)
set before [master_names]
repair_design -slew_margin $slew_margin
legalize $before
check_placement -verbose

write_db build/search_partition/route_repair.odb
