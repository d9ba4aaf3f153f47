# Search partition clock tree

# Both corners in one session, so that hold is repaired where it is shortest
set ::env(FLOW_CORNERS) {SS FF}
source flow/common/libraries.tcl
read_db build/search_partition/place.odb
source flow/common/cells.tcl
read_sdc constraints/search_partition.func.sdc
read_sdc constraints/search_partition.scan.sdc

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set flavour [string map {VT ""} [lindex $::env(FLOW_VT) 0]]

# Clock wires are routed on M5, whose resistance is well below the
# platform's estimate for clock nets
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock pins off the tree. The builder would give the SRAMs a tree of
# their own and clock them well ahead of the registers, so they are hung on
# the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_$flavour \
  -buf_list [list BUFx12_ASAP7_75t_$flavour BUFx12f_ASAP7_75t_$flavour] \
  -sink_clustering_enable

# SRAM branch. The SRAMs sit far from the registers, and hung on the nearest
# leaf they were clocked over 250 ps after them. They get a branch of their
# own instead: a trunk buffer on the input of the register tree's root, and
# one buffer at each SRAM clock pin. The long wires then make up for the
# levels that the branch leaves out.
proc driver_input {net} {
  set driver [[$net getFirstOutput] getInst]
  return [[$driver findITerm A] getNet]
}

proc add_buffer {block master name location input} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

set x_sum 0
set y_sum 0
foreach inst $srams {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  incr x_sum $x
  incr y_sum $y
}
set center [list [expr {$x_sum / [llength $srams]}] [expr {$y_sum / [llength $srams]}]]

# Register leaf nearest to the SRAMs, and the root input four levels above it
set nearest NULL
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_regs [$net getName]]} {
    continue
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
  if {$nearest eq "NULL" || $distance < $best} {
    set nearest $net
    set best $distance
  }
}
set source [driver_input [driver_input [driver_input [driver_input $nearest]]]]

set db [ord::get_db]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_$flavour]
set pin_master [$db findMaster BUFx12_ASAP7_75t_$flavour]
set trunk [add_buffer $block $trunk_master clkbuf_sram_trunk $center $source]
set index 0
foreach inst $srams {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  $pin connect [add_buffer $block $pin_master clkbuf_sram_$index [list $x $y] $trunk]
  incr index
}
puts "SRAM branch from [$source getName]"

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc constraints/search_partition.func.sdc
read_sdc constraints/search_partition.scan.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max
report_tns
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -format slack_only
}

# Setup first, then hold, both with margin. A session with one corner picks
# another reference register for the port budgets, which moved setup by 4 ps.
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 10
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

# Timing with the built tree
estimate_parasitics -placement
puts "after repair"
report_worst_slack -max
report_tns
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay min -scenes $corner -format slack_only
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
  report_clock_latency -scenes $corner
  puts [format "mean register arrival %s %.1f" $corner [mean_clock_arrival clk $corner]]
}
foreach pin [get_pins */u_ram/clk] {
  dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk] {
    puts [format "SRAM arrival %s %s %.1f" $corner [get_full_name $pin] [sta::time_sta_ui $time]]
  }
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -format full_clock_expanded > build/search_partition/cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -format full_clock_expanded >> build/search_partition/cts_timing.rpt

# Utilization: standard cells with taps, plus macros, over the core
set core [$block getCoreArea]
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "utilization %.1f%% (%.0f of %.0f um2)" [expr {100.0 * $used / $core_area}] [expr {$used / $microns / $microns}] [expr {$core_area / $microns / $microns}]]

# Cells, taps aside
set cells 0
set tree 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]} {
    incr tree
  }
  incr cells
}
puts "cells $cells, tree buffers $tree"

write_db build/search_partition/cts.odb
