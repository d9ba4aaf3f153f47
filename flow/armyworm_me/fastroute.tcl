# Armyworm-ME top: FastRoute with the clock trunk routed first
#
# An earlier version of this file also copied the partitions' M6 obstruction to the top as routing obstructions and
# meant to take it out of the master. A master can't be edited once read, so the master kept it, and FastRoute's route
# was the same with and without the copies (runs/armyworm_me_route.rst, section "The move of the M6 obstruction had no
# effect"). It was dropped.

# Clock trunk first. On the flow's clock-tree database one global route of every net sent two trunk segments round
# the crowded spine (314 and 311 um of guides for 41 um spans), which put 116 ps into one row's clock. The trunk nets
# are routed alone first, with every other net held special so that the router skips it; then every other net is
# routed with the trunk held special, so its guides from the first pass stay in the database for the detailed
# router. The trunk's one track a gcell is not counted against the second pass, which the detailed router absorbs.
proc global_route_trunk_first {iterations congestion_report} {
    global dbu
    set block [ord::get_db_block]
    set pattern {^(clk|axil_clk)_(trunk|south|north|tap|row)_\d+$|^(clk|axil_clk)_registers$}
    set trunk {}
    set others {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp $pattern [[$driver getInst] getName]]} {
            lappend trunk $net
        } else {
            lappend others $net
        }
    }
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
    foreach net $trunk {
        $net setSpecial
    }
    global_route -congestion_iterations $iterations -allow_congestion -congestion_report_file $congestion_report
    foreach net $trunk {
        $net clearSpecial
    }

    # Every net with two cell pins or more has guides, and no trunk net runs over twice its span
    set missing 0
    foreach net [concat $trunk $others] {
        if {[llength [$net getITerms]] >= 2 && ![llength [$net getGuides]]} {
            incr missing
        }
    }
    if {$missing} {
        error "$missing nets have no global route guides"
    }
    set worst 0.0
    set worst_net ""
    foreach net $trunk {
        set xs {}
        set ys {}
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] found x y
            lappend xs $x
            lappend ys $y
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
    puts [format "clock trunk: %d nets routed first, the longest against its span %.2f times (%s)" [llength $trunk] \
        $worst $worst_net]
    if {$worst > 2.0} {
        error "a clock trunk net runs over twice its span"
    }
}
