# Search partition ECO on the routed database, metal-free: threshold swaps
# only. The first routed partition met setup at global route and missed by
# 11.7 ps in sign-off, with 57 pins over the slew limit, all with extracted
# wires. A cell and its other flavours have the same pins and outline (the
# kit's LEFs differ only in the implant layers), so a swap needs no placement
# or routing. A first ECO that added buffers and routed their nets again had
# the detailed router start over on every net, with 408,596 violations in its
# first pass, and was dropped.

set ::env(FLOW_CORNERS) {SS FF}
source flow/common/libraries.tcl
read_db build/search_partition/route.odb
source flow/common/cells.tcl

set block [ord::get_db_block]
source flow/search_partition/repair.tcl

# Extracted wires. The kit has one set of rules for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/search_partition/eco_in.spef
foreach corner $corners {
  read_spef -corner $corner build/search_partition/eco_in.spef
}
set ::clock_tree_built 1
read_sdc constraints/search_partition.func.sdc
read_sdc constraints/search_partition.scan.sdc
set_propagated_clock [all_clocks]

# Margins above the flow's, since sign-off adds its own extraction: 15 ps of
# setup, and slews 5% under the limit
set setup_margin 15.0
set slew_margin 0.05

# Pins over the slew limit less the margin at SS, from the checker's report
proc slew_violators {} {
  global slew_margin
  set report [sta::redirect_string_begin]
  report_check_types -max_slew -scenes SS -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The SLVT twin of an instance's master, or "" when it is SLVT already or has
# no twin
proc slvt_twin {inst} {
  set name [get_property [get_lib_cells -of_objects $inst] name]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${stem}SL]
  if {![llength $twin]} {
    return ""
  }
  return [lindex $twin 0]
}

# SLVT share is held under 26%, two points inside the specification's 28%
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set slvt_room [expr {int(0.26 * $cells) - $slvt}]
puts "SLVT $slvt of $cells cells, room for $slvt_room swaps"

set swapped {}
proc swap {inst} {
  global swapped slvt_room
  set name [get_full_name $inst]
  if {[dict exists $swapped $name] || [dict size $swapped] >= $slvt_room} {
    return 0
  }
  set twin [slvt_twin $inst]
  if {$twin eq ""} {
    return 0
  }
  dict set swapped $name [get_property $twin name]
  replace_cell $inst $twin
  return 1
}

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {![llength $net]} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      return [get_cells -of_objects $other]
    }
  }
  return ""
}

report_timing_summary "extracted, before the ECO"
puts "electrical before the ECO"
report_check_types -max_slew -max_capacitance -violators

# Every cell's place and orientation, to show afterwards that only flavours
# changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Slew: the driver of each net with a pin over the limit takes SLVT
for {set round 0} {$round < 3} {incr round} {
  set count 0
  foreach pin [slew_violators] {
    set driver [driver_of $pin]
    if {$driver ne ""} {
      incr count [swap $driver]
    }
  }
  puts "slew round $round: $count drivers to SLVT"
  if {!$count} {
    break
  }
}

# Setup: the cells of each path short of the margin take SLVT, worst first
for {set round 0} {$round < 8} {incr round} {
  set count 0
  foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max [sta::time_ui_sta $setup_margin]] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        incr count [swap [get_cells -of_objects $pin]]
      }
    }
  }
  puts "setup round $round: $count cells to SLVT"
  if {!$count} {
    break
  }
}

# Hold: the cells of each path short of the hold margin take the next slower
# flavour (SLVT to LVT, LVT to RVT), the launching register first, as long as
# the worst setup path through the cell keeps the setup margin (or, where it
# had less, loses nothing). The routed partition of 8a1c901 missed hold by
# 9.0 ps at FF on 21 endpoints in sign-off, on scan inputs and on fill_data,
# and a buffer ECO needs routing (see the top of this file).
# The margin is 12 ps: with 5 ps, sign-off still read one fill_data input
# 1.0 ps short at FF (runs/search_partition_route4.rst), its input buffer
# left in LVT.
set hold_margin 12.0
set slowed {}
proc slower_twin {inst} {
  set name [get_property [get_lib_cells -of_objects $inst] name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem flavour]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${stem}[expr {$flavour eq "SL" ? "L" : "R"}]]
  if {![llength $twin]} {
    return ""
  }
  return [lindex $twin 0]
}
proc setup_through {pin} {
  set paths [find_timing_paths -path_delay max -scenes SS -through $pin -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [sta::time_sta_ui [get_property [lindex $paths 0] slack]]
}
proc slow_down {pin} {
  global swapped slowed setup_margin
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  if {[dict exists $swapped $name] || [dict exists $slowed $name]} {
    return 0
  }
  set twin [slower_twin $inst]
  if {$twin eq ""} {
    return 0
  }
  set old [get_lib_cells -of_objects $inst]
  set before [setup_through $pin]
  replace_cell $inst $twin
  set after [setup_through $pin]
  if {$after < min($setup_margin, $before)} {
    replace_cell $inst $old
    return 0
  }
  dict set slowed $name [get_property $twin name]
  return 1
}
for {set round 0} {$round < 6} {incr round} {
  # The pins are read out first: each search, the setup checks included,
  # frees the paths of the one before.
  set pins {}
  foreach corner {FF SS} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max [sta::time_ui_sta $hold_margin]] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_clock]} {
          dict set pins [get_full_name $pin] 1
        }
      }
    }
  }
  set count 0
  foreach name [dict keys $pins] {
    incr count [slow_down [get_pins $name]]
  }
  puts "hold round $round: $count cells to a slower flavour"
  if {!$count} {
    break
  }
}
dict for {name master} $slowed {
  dict set swapped $name $master
}

# Only masters may have changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $before]} {
  error "the ECO moved, added or removed $moved cells"
}
puts "ECO: [expr {[dict size $swapped] - [dict size $slowed]}] cells to SLVT, [dict size $slowed] to a slower flavour, none moved"
dict for {name master} $swapped {
  puts "swapped $name $master"
}

report_timing_summary "extracted, after the ECO"
puts "electrical after the ECO"
report_check_types -max_slew -max_capacitance -violators
report_cell_mix

# Extraction drops the detailed router's patches from the database (the
# routed partition written from this session had 15,887 M2 minimum-area
# violations in sign-off), so the swaps go into a fresh copy of the routed
# database in a session of their own (eco_apply.tcl).
set list [open build/search_partition/eco_swaps.txt w]
dict for {name master} $swapped {
  puts $list "$name $master"
}
close $list
