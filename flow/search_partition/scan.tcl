# Search partition scan: scan flops in place of plain ones, four chains on clk

source flow/common/libraries.tcl
read_db build/search_partition/pdn.odb
source flow/common/cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Every flop becomes its scan twin of the same name. ASAP7's SDFH stores D
# inverted and has only QN, like the DFFHQN that it replaces, so the function
# is unchanged and the chains invert at every stage. odb can't swap masters
# with other pins, so each flop is made anew.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    set name [$inst getName]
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
    lappend flops $flop
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    error "$master [$inst getName] has no scan twin here"
  }
}
global_connect
puts "scan flops: [llength $flops]"

# A quick placement gives each flop a location to order the chains by
global_placement -skip_nesterov_place

# A port's net, made if the port drives nothing yet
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

# A flop's QN net, made if QN drives nothing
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

proc location {flop} {
  global microns
  set box [$flop getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
  return [list $x $y]
}

# Four bands from south to north with equal numbers of flops. Each chain runs
# west along the lower half of its band and back east along the upper half,
# so both its ends lie near the port edge.
set placed {}
foreach flop $flops {
  lappend placed [concat [location $flop] [list $flop]]
}
set placed [lsort -real -index 1 $placed]
set chains 4
set count [llength $placed]
set enable [port_net scan_en]
set report [open build/search_partition/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $placed [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -real -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -real -increasing -index 0 [lrange $band $half end]]]

  set previous [port_net scan_in\[$chain\]]
  foreach entry $order {
    set flop [lindex $entry 2]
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
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts "chain $chain: [llength $order] flops"
}
close $report

# The placement proper follows in its own stage
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

write_db build/search_partition/scan.odb
