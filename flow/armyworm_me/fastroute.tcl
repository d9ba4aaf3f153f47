# Armyworm-ME top: FastRoute with the clock trunk routed first
#
# An earlier version of this file also copied the partitions' M6 obstruction to the top as routing obstructions and
# meant to take it out of the master. A master can't be edited once read, so the master kept it, and FastRoute's route
# was the same with and without the copies (runs/armyworm_me_route.rst, section "The move of the M6 obstruction had no
# effect"). It was dropped.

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
