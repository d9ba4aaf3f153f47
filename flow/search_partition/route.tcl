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

proc report_timing_summary {title} {
  global corners
  puts "timing $title"
  report_worst_slack -max
  report_tns
  foreach corner $corners {
    puts "hold at $corner"
    report_checks -path_delay min -scenes $corner -format slack_only
  }
}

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

pin_access
global_route -congestion_report_file build/search_partition/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_timing_summary "at global route, before repair"

# Cells and their masters before a repair
proc master_names {} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    dict set names $inst [[$inst getMaster] getName]
  }
  return $names
}

# Legalize only what the repair added or resized, and route its nets. When
# every cell could move, the incremental global route took the moved cells'
# nets onto other layers, after repair had judged them. A port net from
# fill_data went from 44 ps of wire delay to 13, and hold at FF from +10 ps
# to -11 ps.
proc legalize {before} {
  global block
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Slew, capacitance and fanout on the routed wires
set before [master_names]
repair_design
legalize $before

# Setup, then hold, with the same margins as at the clock tree
estimate_parasitics -global_routing
set before [master_names]
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 10
legalize $before
check_placement -verbose

estimate_parasitics -global_routing
report_timing_summary "at global route, repaired"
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

# Every supply pin on its net, repair buffers too
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins are on no net"
}

# Nets that the router left open
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr open
  }
}
puts "unrouted nets $open"
report_wire_length -summary -detailed_route

# Utilization: standard cells with taps, plus macros, over the core
set core [$block getCoreArea]
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "utilization %.1f%% (%.0f of %.0f um2)" [expr {100.0 * $used / $core_area}] [expr {$used / $microns / $microns}] [expr {$core_area / $microns / $microns}]]

# Cells and threshold mix, taps aside
set cells 0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr flavours $flavour
  incr cells
}
puts "cells $cells"
dict for {flavour count} $flavours {
  puts [format "cells %s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}

write_db build/search_partition/route.odb
