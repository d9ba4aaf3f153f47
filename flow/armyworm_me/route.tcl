# Armyworm-ME top detailed route on the global route's guides (route_global.tcl)

set top_input route_global.odb
source flow/armyworm_me/load.tcl
source flow/common/finish.tcl

# The guides are in the database; the layers are those of the global route (fastroute.tcl).
source flow/armyworm_me/fastroute.tcl
top_route_settings

# Ports onto the routing tracks. The floorplan now starts each row of ports on a track, so this moves no pin; it
# stays as a guard. Before, each row started off the grid, 617 of the 717 ports lay 12 to 36 nm off their layer's
# track grid (DRT-0421 in the global route's pin access), and this moved 715 pins by up to 18 nm. Each pin moves along
# its edge to the nearest track of its layer, at most half a track pitch (24 nm on M4 and M5); the global route's
# guides stay in the same gcell.
proc snap_ports_to_tracks {} {
    global block dbu
    set moved 0
    set largest 0
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$port getBPins] {
            set boxes [$pin getBoxes]
            if {[llength $boxes] != 1} {
                error "port [$port getName] has [llength $boxes] shapes in one pin; one is expected"
            }
            set box [lindex $boxes 0]
            set layer [$box getTechLayer]
            set grid [$block findTrackGrid $layer]
            # Horizontal layers have their tracks along y, vertical ones along x
            if {[$layer getDirection] eq "HORIZONTAL"} {
                lassign [$grid getGridPatternY 0] origin count step
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                lassign [$grid getGridPatternX 0] origin count step
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            set shift [expr {$origin + round(double($centre - $origin) / $step) * $step - $centre}]
            if {$shift == 0} {
                continue
            }
            set status [$pin getPlacementStatus]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbBPin_destroy $pin
            set pin [odb::dbBPin_create $port]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                odb::dbBox_create $pin $layer [lindex $rect 0] [expr {[lindex $rect 1] + $shift}] [lindex $rect 2] \
                    [expr {[lindex $rect 3] + $shift}]
            } else {
                odb::dbBox_create $pin $layer [expr {[lindex $rect 0] + $shift}] [lindex $rect 1] \
                    [expr {[lindex $rect 2] + $shift}] [lindex $rect 3]
            }
            $pin setPlacementStatus $status
            incr moved
            set largest [expr {max($largest, abs($shift))}]
        }
    }
    puts [format "ports onto tracks: %d pins moved, at most %.3f um" $moved [expr {$largest / double($dbu)}]]
    if {$largest > 24} {
        error "a port moved over half a track pitch"
    }
}
snap_ports_to_tracks

# The detailed router stops after its last pass (TOP_DROUTE_PASSES) at the latest; the violations that remain are
# counted in the log and in route_drc.rpt.
detailed_route \
    -output_drc $::env(TOP_BUILD)/route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter $::env(TOP_DROUTE_PASSES) \
    -verbose 1

# The database first, so that a failing check below loses no routing
write_db $::env(TOP_BUILD)/route.odb
check_supplies
report_open_nets
report_wire_length -summary -detailed_route
