# Search partition placement

source flow/common/libraries.tcl
read_db build/search_partition/scan.odb
source flow/common/cells.tcl

# Constraints must name only what exists and leave no endpoint untimed
utl::teeStringBegin
read_sdc constraints/search_partition.func.sdc
read_sdc constraints/search_partition.scan.sdc
set messages [utl::teeStringEnd]
if {[regexp {STA-0366|STA-0367|STA-0368|STA-0369|not found} $messages]} {
  error "the constraints name objects that do not exist"
}
if {![check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "check_setup found unconstrained or unclocked paths"
}

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Macros fixed inside the core, clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

# Port buffers. The synthesis buffers go first, as they would only stand in
# the way of repair.
remove_buffers
buffer_ports -inputs -outputs

# Global placement, timing driven. Its own trial buffering is dropped, since
# repair follows on the placed cells.
global_placement -timing_driven -routability_driven -density 0.60 -keep_resize_below_overflow 0

# Slew, capacitance and fanout on the placed cells
set tie_flavour [string map {VT ""} [lindex $::env(FLOW_VT) 0]]
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_$tie_flavour/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_$tie_flavour/H
estimate_parasitics -placement
repair_design

detailed_placement

# Setup repair on the legal placement, then legal again
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose

# Every supply pin on its net, new buffers too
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

# Timing at SS with ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -format full_clock_expanded > build/search_partition/place_timing.rpt
report_checks -path_delay max -group_path_count 200 -format end > build/search_partition/place_endpoints.rpt

# Utilization: standard cells with taps, plus macros, over the core
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "utilization %.1f%% (%.0f of %.0f um2)" [expr {100.0 * $used / $core_area}] [expr {$used / $microns / $microns}] [expr {$core_area / $microns / $microns}]]
report_design_area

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

write_db build/search_partition/place.odb
write_def build/search_partition/place.def
