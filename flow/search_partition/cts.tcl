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

# Outliers that the tree builder leaves. In the routed partition of 98592ef, one clock buffer of the fill port stood
# 14 um outside the leaf buffers it drives (its capture leaves came 60 ps late and hold failed at FF on
# u_fill_port/write_data), one of the source buffer stood 42 um from all its registers, and one row-aligner leaf
# joined three registers 50 um away to its own group (clock slew 82 ps at TT). Each tree buffer that stands outside
# the box of its sinks is moved to the nearest point of that box, and the registers of a leaf that lie in a group
# over 30 um from their buffer get a copy of it at their centre, fed from the buffer's input.
proc clock_sinks {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      lappend sinks $pin
    }
  }
  return $sinks
}
proc pin_xy {pin} {
  lassign [$pin getAvgXY] found x y
  return [list $x $y]
}
proc tree_outliers {block microns} {
  set moved 0
  set split 0
  set tree_nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    lappend tree_nets $net
  }
  # Buffers into the box of their sinks
  # A gated tree's root stays beside its clock gate, since an ICGx1 can't drive
  # the wire. Moved 19 to 27 um away, the row aligner's three roots took 60 to
  # 87 ps from their gates at sign-off, against about 33 ps for the others, and
  # the partition's clock spread was 121 ps.
  foreach net $tree_nets {
    set inst [[$net getFirstOutput] getInst]
    set feed [[[$inst findITerm A] getNet] getFirstOutput]
    if {$feed ne "NULL" && [string match ICG* [[[$feed getInst] getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [clock_sinks $net] {
      lassign [pin_xy $pin] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} {
      continue
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set nx [expr {min(max($cx, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set ny [expr {min(max($cy, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    if {abs($nx - $cx) + abs($ny - $cy) > 5 * $microns} {
      $inst setLocation [expr {$x + $nx - $cx}] [expr {$y + $ny - $cy}]
      incr moved
    }
  }
  # Far groups of a leaf's registers
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set registers {}
    foreach pin [clock_sinks $net] {
      set sink [$pin getInst]
      if {![string match clkload* [$sink getName]] && ![string match clkbuf_* [$sink getName]]} {
        lappend registers $pin
      }
    }
    if {[llength $registers] < 2} {
      continue
    }
    # Groups: registers within 20 um of one another, chained
    set groups {}
    foreach pin $registers {
      lassign [pin_xy $pin] x y
      set joined {}
      set rest {}
      foreach group $groups {
        set near 0
        foreach other $group {
          lassign [pin_xy $other] ox oy
          if {abs($ox - $x) + abs($oy - $y) <= 20 * $microns} {
            set near 1
            break
          }
        }
        if {$near} {
          lappend joined {*}$group
        } else {
          lappend rest $group
        }
      }
      set groups [concat $rest [list [concat $joined [list $pin]]]]
    }
    if {[llength $groups] < 2} {
      continue
    }
    lassign [pin_xy $driver] dx dy
    set input [[$inst findITerm A] getNet]
    set index 0
    foreach group $groups {
      set near 0
      set sx 0
      set sy 0
      foreach pin $group {
        lassign [pin_xy $pin] x y
        if {abs($x - $dx) + abs($y - $dy) <= 30 * $microns} {
          set near 1
        }
        incr sx $x
        incr sy $y
      }
      if {$near} {
        continue
      }
      set name "[$inst getName]_far$index"
      incr index
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      $copy setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $copy setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $output
      foreach pin $group {
        $pin disconnect
        $pin connect $output
      }
      incr split
    }
  }
  puts "clock tree outliers: $moved buffers moved into the box of their sinks, $split far register groups given a copy of their buffer"
}
tree_outliers $block $microns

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
# Hold repair may take the kit's delay cells (HB1xp67 to HB4xp67), which the
# synthesis list bars with the other *xp* cells. With buffers alone, the
# routing stage's hold repair put about 680 more buffers at the fill port's
# edge, and its global route overflowed there (294 of overflow, all at x 190
# to 200 um, y 30 to 70 um) with detours of 10% of the wire.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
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
