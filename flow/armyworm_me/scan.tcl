# Armyworm-ME top scan: scan flops in place of the top's own, two chains on clk and one on axil_clk

read_db $::env(TOP_BUILD)/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# A clock pin's source port, through the clock gates
proc clock_root {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set ports [$net getBTerms]
  if {[llength $ports]} {
    return [[lindex $ports 0] getName]
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set inst [$pin getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return [clock_root [[$inst findITerm CLK] getNet]]
      }
      return ""
    }
  }
  return ""
}

# Scan flops
# Every DFFHQN becomes its SDFH twin of the same name, as in the partition, so
# the chains invert at every stage. The reset synchronizers' flops are held by
# test_mode and are left as they are, and so is any asynchronous-reset flop.
set flops(clk) {}
set flops(axil_clk) {}
set held 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  if {[regexp {^u_(core|axil)_reset/} $name] || [string match DFFASR* $master]} {
    incr held
  } elseif {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {![info exists flops($clock)]} {
      error "$master $name is clocked from '$clock', not from clk or axil_clk"
    }
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    lappend flops($clock) $flop
  } else {
    error "$master $name has no scan twin here"
  }
}
global_connect
puts "scan flops: clk [llength $flops(clk)], axil_clk [llength $flops(axil_clk)], held off the chains $held"

# A quick placement gives each flop a location to order the chains by
set unplaced {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend unplaced [$inst getName]
  }
}
global_placement -skip_nesterov_place

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {flop} {
  global block
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $pin connect $net
  }
  return $net
}

# A net that no longer drives anything goes, with its driver and whatever
# drove only that driver (the tie cell behind the RTL's constant)
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      return
    }
    lappend drivers [$pin getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

# Location, with the row of a serpentine
# Rows are 2 um high, about one flop pitch in slot 3, so a chain crosses a
# wide region in short hops instead of zigzagging by height alone.
proc location {flop} {
  global microns
  set box [$flop getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
  return [list $x $y [expr {int($y / 2.0)}] $flop]
}

proc serpentine {entries direction} {
  set rows {}
  foreach entry $entries {
    dict lappend rows [lindex $entry 2] $entry
  }
  set order {}
  foreach row [lsort -integer -$direction [dict keys $rows]] {
    set sense [expr {$row % 2 ? "decreasing" : "increasing"}]
    lappend order {*}[lsort -real -$sense -index 0 [dict get $rows $row]]
  }
  return $order
}

# One chain's order: north through the western half of its flops and back
# south through the eastern half, so both ends lie near the south edge
proc loop {entries} {
  set entries [lsort -real -index 0 $entries]
  set half [expr {[llength $entries] / 2}]
  return [concat \
    [serpentine [lrange $entries 0 [expr {$half - 1}]] increasing] \
    [serpentine [lrange $entries $half end] decreasing]]
}

# Chains
# The clk flops are split at the median x into two chains of equal length, the
# western one over slot 3 and the eastern one along the spine.
set clk_flops {}
foreach flop $flops(clk) {
  lappend clk_flops [location $flop]
}
set clk_flops [lsort -real -index 0 $clk_flops]
set half [expr {([llength $clk_flops] + 1) / 2}]
set axil_flops {}
foreach flop $flops(axil_clk) {
  lappend axil_flops [location $flop]
}
set chains [dict create \
  32 [loop [lrange $clk_flops 0 [expr {$half - 1}]]] \
  33 [loop [lrange $clk_flops $half end]] \
  34 [loop $axil_flops]]

set enable [port_net scan_en]
set report [open $::env(TOP_BUILD)/scan_chains.txt w]
dict for {chain order} $chains {
  set previous [port_net scan_in\[$chain\]]
  foreach entry $order {
    set flop [lindex $entry 3]
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
    puts $report "$chain [$flop getName]"
  }

  # The port is tied low until now
  set port [$block findBTerm scan_out\[$chain\]]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
  puts "chain $chain: [llength $order] flops"
}
close $report

# The placement proper follows in its own stage
foreach name $unplaced {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus NONE
  }
}

write_db $::env(TOP_BUILD)/scan.odb
