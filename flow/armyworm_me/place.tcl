# Armyworm-ME top placement of its own cells

set top_input scan.odb
source flow/armyworm_me/load.tcl

# Port buffers
buffer_ports


# Source pin stage
# The pin registers and the port's frame counters see src_valid and src_sof 300 ps into the cycle, so they stand in
# the south margin under the source pins, held there through global placement. Left free, the placer pulls them up
# the spine towards the queue, and the input paths miss by 40 ps. The queue's two registers into pin_ready
# (core_room and start_open, whose only load is its gate) stand there too: left beside the queue, 150 um up the
# spine, they drew that gate up with them, and src_valid went up and back to pin_ready, 122 ps short in the
# sign-off of 5b042d3.
set source_pins {}
foreach port [$block getBTerms] {
    if {[string match src_* [$port getName]]} {
        lappend source_pins [$port getBBox]
    }
}
set pins_left [tcl::mathfunc::min {*}[lmap box $source_pins {$box xMin}]]
set pins_right [tcl::mathfunc::max {*}[lmap box $source_pins {$box xMax}]]
set pin_stage {}
foreach inst [$block getInsts] {
    if {[regexp {^u_dispatcher/((pin|port)_|(core_room|start_open)\$)} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend pin_stage $inst
    }
}
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set x $pins_left
set y [expr {[[$block getCoreArea] yMin] + $row_height}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pin_stage] {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + [$site getWidth]}]
    if {$x > $pins_right} {
        set x $pins_left
        set y [expr {$y + $row_height}]
    }
}
puts "[llength $pin_stage] source pin stage registers held between x [expr {$pins_left / double($dbu)}] and [expr {$pins_right / double($dbu)}] um"

# Spine row stages
# Each register of the fill, source and result stages is placed at the height of the partition pins that it drives or
# samples and held there through global placement. A bus bit then crosses the spine on M4 to both partitions of its
# row and runs on to the next row's stage as one vertical wire. Left free, the placer pulls whole stages up to 100 um
# towards the neighbouring row, and the bus passes that stretch of the spine twice.
proc partition_pin_height {net depth} {
    set heights {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$inst getMaster] getName] eq "search_partition"} {
            set box [$pin getBBox]
            lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $heights] || $depth == 0} {
        return $heights
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [string match {INV*} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend heights {*}[partition_pin_height [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $heights
}

proc stage_register_height {flop} {
    if {[$flop findITerm QN] eq "NULL" || [[$flop findITerm QN] getNet] eq "NULL"} {
        return ""
    }
    # Fill and source stages drive the pins through the output inverter
    set heights [partition_pin_height [[$flop findITerm QN] getNet] 1]
    if {[llength $heights]} {
        return [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
    }
    # Result stages sample them through the merge gate in front of D
    set heights {}
    foreach pin [[[$flop findITerm D] getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            foreach input [[$pin getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend heights {*}[partition_pin_height [$input getNet] 0]
                }
            }
        }
    }
    if {[llength $heights]} {
        return [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
    }
    return ""
}

set west_port_edge 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "search_partition" && [$inst getOrient] eq "R0"} {
        set west_port_edge [expr {max($west_port_edge, [[$inst getBBox] xMax])}]
    }
}
set spine_centre [expr {($west_port_edge + [[$block getDieArea] xMax] / 2) / 2}]
set site_width [$site getWidth]
set row_bottom [[$block getCoreArea] yMin]
array set row_fill {}
set stage_registers {}
set free_stage_registers {}
set stage_rows {}

# The stage that a register belongs to, by its name
proc stage_of {inst} {
    regexp {^u_(dispatcher|collector)/g_(row|north)\\?\[\d\\?\]\.u_(fill|source|result)_stage/} [$inst getName] stage
    return $stage
}

# Places a register in the row, alternating either side of the spine's centre line, and holds it there
proc hold_stage_register {inst row count} {
    global spine_centre site_width row_bottom row_height stage_registers
    set width [[$inst getMaster] getWidth]
    set slot [expr {$count / 2}]
    if {$count % 2} {
        set x [expr {$spine_centre + $slot * ($width + $site_width)}]
    } else {
        set x [expr {$spine_centre - ($slot + 1) * ($width + $site_width)}]
    }
    set x [expr {($x / $site_width) * $site_width}]
    $inst setLocation $x [expr {$row_bottom + $row * $row_height}]
    $inst setPlacementStatus FIRM
    lappend stage_registers $inst
}
foreach inst [$block getInsts] {
    if {![regexp {^u_(dispatcher|collector)/g_(row|north)\\?\[\d\\?\]\.u_(fill|source|result)_stage/} [$inst getName]]
        || ![[$inst getMaster] isSequential]} {
        continue
    }
    set height [stage_register_height $inst]
    if {$height eq ""} {
        lappend free_stage_registers $inst
        continue
    }
    set row [expr {int(round(($height - $row_bottom) / double($row_height) - 0.5))}]
    set count [expr {[info exists row_fill($row)] ? $row_fill($row) : 0}]
    set row_fill($row) [expr {$count + 1}]
    hold_stage_register $inst $row $count
    dict lappend stage_rows [stage_of $inst] $row
}
puts "[llength $stage_registers] spine stage registers held at their partition pins"

# A stage's registers that neither drive nor sample a partition pin (its valid and target) are held at the middle
# row of the rest of the stage. Left free, the placer put g_north[5]'s fill-stage target 330 um from its stage, at
# y 328 um; the stage's payload clock tree then ran a long wire to those three registers, the other 265 were padded
# 11 stages to match them, and the stage's payload gate was clocked so early that its enable missed setup by
# 111 ps in the sign-off of 5b042d3.
set loose 0
foreach inst $free_stage_registers {
    if {![dict exists $stage_rows [stage_of $inst]]} {
        error "[$inst getName]: no register of its stage drives or samples a partition pin"
    }
    set rows [lsort -integer [dict get $stage_rows [stage_of $inst]]]
    set row [lindex $rows [expr {[llength $rows] / 2}]]
    set count [expr {[info exists row_fill($row)] ? $row_fill($row) : 0}]
    set row_fill($row) [expr {$count + 1}]
    hold_stage_register $inst $row $count
    incr loose
}
puts "$loose spine stage registers without a partition pin held at their stage's middle row"

global_placement -density 0.6 -pad_left 1 -pad_right 1

# The spine beside the partitions just south of the inner corner
# Every bus from the corner to the five partition rows below it passes this stretch. Placed freely, it also took
# the register file's, the predictor's and the dispatcher's own logic, 57 to 77% of its rows after placement, and the
# global route overflowed there (1,667 of 2,036, runs/armyworm_me_route3.rst). Only the stage logic of the row beside
# it stays: the rest is placed again with the stretch blocked, and the block is lifted before repair, so that
# repeaters and hold buffers may still stand there.
set corner_y [expr {[[$block getDieArea] yMax] / 2}]
set stretch_bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "search_partition" && [[$inst getBBox] yMax] < $corner_y} {
        set stretch_bottom [expr {max($stretch_bottom, [[$inst getBBox] yMin])}]
    }
}
set stretch [list $west_port_edge $stretch_bottom [expr {[[$block getDieArea] xMax] / 2}] $corner_y]
proc in_stretch {inst} {
    upvar stretch stretch
    lassign [$inst getLocation] x y
    lassign $stretch x1 y1 x2 y2
    return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}
set kept {}
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] || ![in_stretch $inst]} {
        continue
    }
    if {[regexp {^u_(dispatcher|collector)/g_(row|north)\\?\[\d\\?\]\.u_(fill|source|result)_stage/} [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend kept $inst
    } else {
        incr moved
    }
}
set stretch_blockage [odb::dbBlockage_create $block {*}$stretch]
# The incremental mode skips a placement whose cells are all placed (GPL-0156), so the Nesterov placement runs
# again from where the first one left the cells.
global_placement -skip_initial_place -density 0.6 -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $stretch_blockage
set left 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock] && [in_stretch $inst]} {
        incr left
    }
}
lassign [lmap v $stretch {expr {$v / double($dbu)}}] x1 y1 x2 y2
puts [format "spine stretch x %.3f to %.3f um, y %.3f to %.3f um: %d stage cells kept, %d other cells placed again, %d left in it" \
    $x1 $x2 $y1 $y2 [llength $kept] $moved $left]

foreach inst [concat $pin_stage $stage_registers $kept] {
    $inst setPlacementStatus PLACED
}

# Synthesis buffers out. Synthesis splits a net's fanout without knowing where the loads will stand: in the layout
# of runs/armyworm_me_route6.rst the dispatcher's source reset ran from its register at y 158 um through a synthesis
# buffer at y 14 um, by the source pins, and back up to loads at y 180 um, and the worst setup path (-66.0 ps) ran
# along it. After global placement every buffer goes (the synthesis buffers and the port buffers above), the port
# buffers are put back, and repair_design buffers the nets by placement below. The flow of cc8b7e7 meant to remove
# only the 14 buffers of the local reset trees, but handed remove_buffers its list as one argument, which matched no
# instance (STA-0349), and so removed all 2,995 buffers (RSZ-0026) and left 37 ports without a port buffer; its
# layout (runs/armyworm_me_route7.rst) reached -6.1 ps of setup at SS and a route stage with no marker, and this
# stage now does the same on purpose and buffers the ports again. Removed before global placement, the placement
# changed as a whole: with every synthesis buffer removed (2,367), and again with only the 14 of the reset trees,
# the placer pulled the register file and the predictor down the spine (their cells there rose from 224 to over
# 2,300 between y 120 and 240 um), and with all removed the first global route overflowed in 3,107 gcells there.
# Both placements ended in the placer's divergence guard (GPL-0324).
proc buffer_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set buffers_before [buffer_count $block]
remove_buffers
set buffers_left [buffer_count $block]
if {$buffers_left == $buffers_before} {
    error "remove_buffers removed none of $buffers_before buffers"
}
buffer_ports
puts "synthesis and port buffers: [expr {$buffers_before - $buffers_left}] of $buffers_before removed,\
    [expr {[buffer_count $block] - $buffers_left}] port buffers put back"

# One tie cell for each constant input, beside it. A single tie cell drove 194 pins along the spine.
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

estimate_parasitics -placement

# Long spine and edge nets, then setup with ideal clocks. No net drives more than 24 pins, so that high-fanout nets
# such as the scan enable (one port to every scan flop) get a tree by placement: in the layout of
# runs/armyworm_me_route6.rst, single BUFx24s drove 46 to 75 scan enable pins each, across the grid's via stacks.
set_max_fanout 24 [current_design]
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end

write_db $::env(TOP_BUILD)/placed.odb
