# Armyworm-ME top: FastRoute with the clock trunk routed first
#
# An earlier version of this file also copied the partitions' M6 obstruction to the top as routing obstructions and
# meant to take it out of the master. A master can't be edited once read, so the master kept it, and FastRoute's route
# was the same with and without the copies (runs/armyworm_me_route.rst, section "The move of the M6 obstruction had no
# effect"). It was dropped.

# Layers and adjustments of every global route of the top: the repair session (route_repair.tcl), the route that the
# detailed router takes (route_global.tcl) and the ECO's incremental route (eco.tcl).
#
# Clocks on M4 to M7. The clock-tree stage balances the register trees on M5's resistance (set_wire_rc -clock -layer
# M5), and the setRC values of M2 and M3 are about twice M4's and M5's. With clocks on M2 to M7, the top's own
# registers spread over 124.4 ps of arrival after routing against 65 ps at the tree, the latest at the far end of the
# longest register tree (runs/armyworm_me_route4.rst). A global route with clocks held to M4 to M7 had once left
# 1,636 of overflow in the spine (commit 3298d89); on M2 to M7 it left 1,643 (runs/armyworm_me_route2.rst), so the
# layer bound did not raise it, and that overflow went with the spine's clearing (runs/armyworm_me_route4.rst).
proc top_route_settings {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    # M7 holds through wires only, in the spine and over the port bands, with no pins to reach, so less of it is
    # kept back.
    set_global_routing_layer_adjustment M7 0.10
    # M6 over the port bands carries only the jogs from the buses to the spine, with no pins to reach. The
    # partitions' M6 supply straps already take about five of the nine tracks in each gcell that they cross, and with
    # a quarter held back those gcells kept three: 748 of the 1,490 gcells over capacity in the route of
    # runs/armyworm_me_route2.rst are such horizontal gcells at 194 to 200 and 212 to 218 um.
    set_global_routing_layer_adjustment M6 0.05

    # The clock tree builder's non-default rules (double spacing) come off the clock nets. FastRoute disables such a
    # rule on one congested net at a time (GRT-0273) and runs its congestion iterations again: the global route that
    # printed it on two nets took 2 hours 22 minutes, against 58 minutes for a trial that printed none
    # (runs/armyworm_me_route.rst), and in the partition each such round took 20 minutes or more
    # (runs/search_partition_route4.rst).
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    puts "non-default rules cleared on $cleared clock nets"
}

# Clock nets first. On the flow's clock-tree database one global route of every net sent two trunk segments round
# the crowded spine (314 and 311 um of guides for 41 um spans), which put 116 ps into one row's clock. The clock nets
# are routed alone first, with every other net held special so that the router skips it; then every other net is
# routed with the clock nets held special, so their guides from the first pass stay in the database for the detailed
# router. Their tracks are not counted against the second pass, which the detailed router absorbs: the clock nets'
# half-perimeter is 3.3% of all nets' on the clock-tree database of runs/armyworm_me_route3.rst.
# The first pass took only the scripted trunk until that route, whose register trees were routed with the signals:
# the net from a repeater into the dispatcher's root clock gate (66.6 um between its pins) was sent round the inner
# corner, 84 fF, and the gate's output took 546.8 ps, so that hold missed by 573.6 ps. Every net of the clock type
# now goes first.
proc global_route_trunk_first {iterations congestion_report} {
    global dbu
    set block [ord::get_db_block]
    set pattern {^(clk|axil_clk)_(trunk|south|north|tap|row)_\d+$|^(clk|axil_clk)_registers$}
    set trunk {}
    set clocks {}
    set others {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp $pattern [[$driver getInst] getName]]} {
            lappend trunk $net
        } elseif {[$net getSigType] eq "CLOCK"} {
            lappend clocks $net
        } else {
            lappend others $net
        }
    }
    puts "clock nets routed first: [llength $trunk] of the trunk and [llength $clocks] others"
    if {![llength $trunk]} {
        error "no clock trunk nets: the clock-tree stage names its trunk buffers clk_trunk_*, clk_south_* and so on"
    }
    foreach net $others {
        $net setSpecial
    }
    global_route -allow_congestion
    foreach net $others {
        $net clearSpecial
    }
    foreach net [concat $trunk $clocks] {
        $net setSpecial
    }
    global_route -congestion_iterations $iterations -allow_congestion -congestion_report_file $congestion_report
    foreach net [concat $trunk $clocks] {
        $net clearSpecial
    }

    # Every net with two cell pins or more has guides, and no trunk net runs over twice its span. The other clock
    # nets have many sinks, whose tree may well exceed twice the half-perimeter, so their worst is only reported.
    set missing 0
    foreach net [concat $trunk $clocks $others] {
        if {[llength [$net getITerms]] >= 2 && ![llength [$net getGuides]]} {
            incr missing
        }
    }
    if {$missing} {
        error "$missing nets have no global route guides"
    }
    foreach {kind nets} [list trunk $trunk other $clocks] {
        set worst 0.0
        set worst_net ""
        foreach net $nets {
            set xs {}
            set ys {}
            foreach pin [$net getITerms] {
                lassign [$pin getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
            if {[llength $xs] < 2} {
                continue
            }
            set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
                - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
            set length 0.0
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                set length [expr {$length + max([$box dx], [$box dy]) / double($dbu)}]
            }
            if {$span > 20.0 && $length / $span > $worst} {
                set worst [expr {$length / $span}]
                set worst_net [$net getName]
            }
        }
        puts [format "clock %s: %d nets routed first, the longest against its span %.2f times (%s)" $kind [llength $nets] \
            $worst $worst_net]
        if {$kind eq "trunk" && $worst > 2.0} {
            error "a clock trunk net runs over twice its span"
        }
    }
}
