# Armyworm-ME top: the partitions' M6 obstruction as top-level routing obstructions, for FastRoute
#
# FastRoute, the global router, blocks the layer above a hardened block's highest obstruction over the whole block.
# The partition's abstract blocks M6 everywhere but its 30 um port band, so FastRoute took M7 away over the bands,
# and the bands are where the spine's buses are meant to run. The CUGR router keeps to the obstructions as drawn, but
# on the clock-tree database of the port-band placement it left 13,715 of overflow, with chain hops detouring through
# the gaps between rows to the east margin. Moved here, the same M6 rectangles block the same tracks for the global
# and detailed routers, and the block's highest obstruction is M5. In a trial on that database FastRoute with 30
# congestion iterations left 181 (runs/armyworm_me_route.rst).
#
# The partition's own LEF and GDS are unchanged. Only the database in memory and those written after this loses the
# M6 rectangle in the master and gains one obstruction per instance.

proc partition_m6_to_top {} {
    set block [ord::get_db_block]
    set m6 [[ord::get_db_tech] findLayer M6]
    set master [[ord::get_db] findMaster search_partition]
    if {$master eq "NULL"} {
        error "no search_partition master in the database"
    }
    set boxes {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $m6} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbBox_destroy $box
        }
    }
    if {![llength $boxes]} {
        error "the search_partition master has no M6 obstruction: moved already, or the abstract has changed"
    }
    set width [$master getWidth]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        set origin [$inst getBBox]
        set x0 [$origin xMin]
        set y0 [$origin yMin]
        foreach box $boxes {
            lassign $box left bottom right top
            switch [$inst getOrient] {
                R0 {
                    set rect [list [expr {$x0 + $left}] [expr {$y0 + $bottom}] [expr {$x0 + $right}] [expr {$y0 + $top}]]
                }
                MY {
                    set rect [list [expr {$x0 + $width - $right}] [expr {$y0 + $bottom}] \
                        [expr {$x0 + $width - $left}] [expr {$y0 + $top}]]
                }
                default {
                    error "[$inst getName] stands at [$inst getOrient]; only R0 and MY are handled"
                }
            }
            odb::dbObstruction_create $block $m6 {*}$rect
            incr count
        }
    }
    puts "partition M6 obstruction: [llength $boxes] rectangles moved from the master to $count top-level obstructions"
}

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
