# Floorplan and scan targets of the placed partition. Usage:
#   openroad -exit -no_init scripts/check_floorplan.tcl  (DATABASE in the environment)
# Prints one line a target and ends with FLOORPLAN CHECK PASS or FAIL.

set database $::env(DATABASE)
set chain_count 4
set utilization_limit 53.0
set top_layer_number 6
set keep_out 1.0

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {name ok text} {
  global failures
  if {$ok} {
    puts "pass  $name: $text"
  } else {
    puts "FAIL  $name: $text"
    incr failures
  }
}

proc um {value} {
  global microns
  return [expr {$value / $microns}]
}

# Utilization: cells with taps, plus macros, over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {$utilization <= $utilization_limit}] \
  [format "%.1f%% of %.0f um2, at most %.1f%%" $utilization $core_area $utilization_limit]

# Macros: window SRAMs mirrored in four columns of two, buffer A below B;
# the source SRAM unmirrored
set columns [dict create]
set orientation_ok 1
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  if {$master eq "fakeram_256x64"} {
    if {$orient ne "MY"} {
      set orientation_ok 0
      puts "  $name is $orient"
    }
    regexp {g_buffer\[(\d)\]\.g_bank\[(\d)\]} $name -> buffer bank
    dict lappend columns [[$inst getBBox] xMin] [list $buffer [[$inst getBBox] yMin]]
  } elseif {$master eq "fakeram7_64x256"} {
    if {$orient ne "R0"} {
      set orientation_ok 0
      puts "  $name is $orient"
    }
  }
}
set column_ok [expr {[dict size $columns] == 4}]
dict for {x members} $columns {
  set members [lsort -integer -index 1 $members]
  if {[llength $members] != 2 || [lindex $members 0 0] != 0 || [lindex $members 1 0] != 1} {
    set column_ok 0
  }
}
verdict macro_orientation $orientation_ok "window SRAMs MY, source SRAM R0"
verdict macro_columns $column_ok "[dict size $columns] columns of window SRAMs, buffer A below buffer B"

# Keep-outs: no standard cell within the keep-out of a macro
set intruders 0
set margin [expr {round($keep_out * $microns)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set near [$macro getBBox]
    if {[$box xMin] < [$near xMax] + $margin && [$near xMin] - $margin < [$box xMax] &&
        [$box yMin] < [$near yMax] + $margin && [$near yMin] - $margin < [$box yMax]} {
      incr intruders
    }
  }
}
verdict keep_out [expr {$intruders == 0}] "$intruders cells within $keep_out um of a macro"

# Pins: every signal port on the east edge, on M6 or below
set die [$block getDieArea]
set misplaced 0
set too_high 0
set ports 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMax] != [$die xMax]} {
        incr misplaced
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer_number} {
        incr too_high
      }
    }
  }
}
verdict pin_side [expr {$ports > 0 && $misplaced == 0}] "$ports signal ports, $misplaced pin shapes off the east edge"
verdict pin_layers [expr {$too_high == 0}] "$too_high pin shapes above M$top_layer_number"

# Routing layers: no supply wire above M6
set high_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer_number} {
        incr high_wires
      }
    }
  }
}
verdict supply_layers [expr {$high_wires == 0}] "$high_wires supply shapes above M$top_layer_number"

# The next scan flop, or "end" at the chain's output port, seen from a net
# through the buffers that port and repair buffering put in between
proc chain_step {net port} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16} {incr depth} {
    set following {}
    foreach current $frontier {
      if {$current eq "NULL"} {
        continue
      }
      foreach term [$current getBTerms] {
        if {[$term getName] eq $port} {
          return end
        }
      }
      foreach pin [$current getITerms] {
        if {[[$pin getMTerm] getName] eq "SI"} {
          return [$pin getInst]
        }
      }
      foreach pin [$current getITerms] {
        set cell [[[$pin getInst] getMaster] getName]
        if {[[$pin getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} $cell]} {
          lappend following [[[$pin getInst] findITerm Y] getNet]
        }
      }
    }
    set frontier $following
  }
  return ""
}

# Scan: each chain runs from scan_in[k] through SI pins to scan_out[k], and
# every scan flop is on exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set visited [dict create]
set lengths {}
set chains_ok 1
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  set end [$block findBTerm "scan_out\[$chain\]"]
  if {$term eq "NULL" || $end eq "NULL"} {
    set chains_ok 0
    lappend lengths 0
    continue
  }
  set net [$term getNet]
  set length 0
  while {1} {
    set step [chain_step $net "scan_out\[$chain\]"]
    if {$step eq "end"} {
      break
    }
    if {$step eq "" || [dict exists $visited [$step getName]]} {
      puts "  chain $chain breaks after $length flops, at net [$net getName]"
      set chains_ok 0
      break
    }
    dict set visited [$step getName] $chain
    incr length
    set net [[$step findITerm QN] getNet]
  }
  lappend lengths $length
}
set on_chains [dict size $visited]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict chains [expr {$chains_ok && $on_chains == $scan_flops && $scan_flops > 0}] \
  "$chain_count chains of [join $lengths {, }] flops, $on_chains of $scan_flops scan flops"
verdict chain_balance [expr {$spread <= 1}] "lengths differ by $spread"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures targets missed"
} else {
  puts "FLOORPLAN CHECK PASS"
}
