# Search partition: procedures that the routing and ECO stages share. The
# caller has loaded the database and its corners and set ::block.

source flow/common/finish.tcl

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

# Cells and their masters before a repair
proc master_names {} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    dict set names $inst [[$inst getMaster] getName]
  }
  return $names
}

# Legalize only what the repair added or resized. When every cell could move,
# the incremental global route took the moved cells' nets onto other layers,
# after repair had judged them. A port net from fill_data went from 44 ps of
# wire delay to 13, and hold at FF from +10 ps to -11 ps.
proc legalize {before} {
  global block
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Utilization: standard cells with taps, plus macros, over the core
proc report_utilization {} {
  global block
  set microns [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set used 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  puts [format "utilization %.1f%% (%.0f of %.0f um2)" [expr {100.0 * $used / $core_area}] \
    [expr {$used / $microns / $microns}] [expr {$core_area / $microns / $microns}]]
}

# Cells and threshold mix, taps aside
proc report_cell_mix {} {
  global block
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
}

# Routing layers and the global router's adjustments, for both sessions of
# the routing stage (route_repair.tcl and route.tcl)
proc route_settings {} {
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
}
