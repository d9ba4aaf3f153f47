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
