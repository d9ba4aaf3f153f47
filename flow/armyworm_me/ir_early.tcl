# Armyworm-ME top, early static IR drop of the top grid at the virus load
# Each partition draws the plan's estimate, 29 mW in its SRAMs and the upper 15 mW of its logic at 0.63 V, and the
# top's own cells share 10 mW by area. The bumps feed the grid at the points of bumps.toml, as in sign-off.

read_db $::env(TOP_BUILD)/placed.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set supply 0.63
set partition_watts 0.044
set top_watts 0.010
set view [expr {[info exists ::env(TOP_IR_VIEW)] ? $::env(TOP_IR_VIEW) : "spread"}]
set out $::env(TOP_BUILD)/ir_early/$view
file mkdir $out

# Partition view for the solver
# The solver feeds an instance at the centre of each of its supply pin shapes. An abstract whose M6 straps run the
# partition's full width has its whole current enter at one column in the middle, 5 um from the nearest top strap of
# one net. The spread view splits each strap into 5.4 um pieces, which spreads the current along the strap as the
# partition's cells draw it. The partition's abstract now gives its straps in such pieces, so both views agree.
if {$view eq "spread"} {
    set text [read [open $::env(TOP_PARTITION_LEF)]]
    set spread {}
    set supply_pin 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} {
            set supply_pin 1
        } elseif {[regexp {^\s*END (VDD|VSS)\s*$} $line]} {
            set supply_pin 0
        }
        if {$supply_pin && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
            && $x2 - $x1 > $y2 - $y1} {
            for {set x $x1} {$x < $x2} {set x [expr {$x + 5.4}]} {
                lappend spread [format "%sRECT %.3f %s %.3f %s ;" $indent $x $y1 [expr {min($x + 5.4, $x2)}] $y2]
            }
            continue
        }
        lappend spread [regsub {search_partition\M} $line search_partition_spread]
    }
    set spread_lef $out/search_partition_spread.lef
    set file [open $spread_lef w]
    puts $file [join $spread "\n"]
    close $file
    read_lef $spread_lef
    set spread_master [[ord::get_db] findMaster search_partition_spread]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "search_partition"} {
            $inst swapMaster $spread_master
        }
    }
}

# Sheet and cut resistances as signoff takes them, since the kit's LEF states none
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Loads
set top_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        set top_area [expr {$top_area + [$master getWidth] * [$master getHeight]}]
    }
}
set partitions 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        psm::set_inst_power $inst [sta::cmd_scene] $partition_watts
        incr partitions
    } elseif {![string match TAPCELL* [$master getName]]} {
        set share [expr {[$master getWidth] * [$master getHeight] / $top_area}]
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$top_watts * $share}]
    }
}
puts [format "Load: %d partitions at %.1f mW and %.1f mW of top cells" $partitions [expr {$partition_watts * 1e3}] \
    [expr {$top_watts * 1e3}]]

# Feed points from the bump list
set text [read [open flow/armyworm_me/bumps.toml]]
foreach net {VDD VSS} {
    regexp "\n$net = \\\[(.*?)\n\\\]" $text -> body
    set points($net) [regexp -all -inline {\["M9", ([\d.]+), ([\d.]+)\]} $body]
}

# The solver feeds a net over its pins, so the M9 pins become plain wires and the bump points become the pins.
proc feed_at_bumps {block tech dbu net points} {
    set net [$block findNet $net]
    set strap_boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend strap_boxes $box
            }
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    set layer [$tech findLayer M9]
    foreach {match x y} $points {
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        foreach box $strap_boxes {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set half [expr {([$box xMax] - [$box xMin]) / 2}]
                odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] \
                    [expr {$y + $half}]
                break
            }
        }
    }
    $pin setPlacementStatus FIRM
}

set total_mw [expr {($partitions * $partition_watts + $top_watts) * 1e3}]
set report [open $out/drop.rpt w]
puts $report [format "Early static IR drop, %s partition view, %.1f mW at %s V" $view $total_mw $supply]
foreach net {VDD VSS} {
    feed_at_bumps $block $tech $dbu $net $points($net)
    analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv

    # Worst drop at a partition and at a top cell
    set level [expr {$net eq "VDD" ? $supply : 0.0}]
    array set worst {partition {0 none} cell {0 none}}
    set csv [open $out/$net.voltage.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        lassign [split $line ,] name terminal layer x y volts
        set drop [expr {abs($volts - $level)}]
        set kind [expr {[string match *u_partition $name] ? "partition" : "cell"}]
        if {$drop > [lindex $worst($kind) 0]} {
            set worst($kind) [list $drop $name]
        }
    }
    close $csv
    foreach kind {partition cell} {
        lassign $worst($kind) drop name
        puts $report [format "%s worst %-9s %6.2f mV %5.2f%% at %s" $net $kind [expr {$drop * 1e3}] \
            [expr {100.0 * $drop / $supply}] $name]
    }
}
close $report
