# Armyworm-ME top clock tree

# Both corners in one session, so that hold is repaired where it is shortest. The tree is balanced at the slow
# corner.
set ::env(FLOW_CORNERS) {SS FF}
set top_input placed.odb
source flow/armyworm_me/load.tcl

# Clock wires are routed on M5, whose resistance is well below the platform's estimate for clock nets.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Partition clock pins off the net
# The tree builder would put the partitions on a macro tree of its own. They are fed from the scripted trunk
# instead, and the builder sees only the top's own registers and clock gates.
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "search_partition"} {
        set pin [$inst findITerm clk]
        lappend partition_pins $pin
        $pin disconnect
    }
}
if {[llength $partition_pins] != 8} {
    error "expected 8 partition clock pins, found [llength $partition_pins]"
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc add_buffer {master name x y input} {
    global block dbu
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# A buffer at every point, with repeaters between them so that no wire is longer than the segment. Returns
# {net x y} for each buffer, in order.
proc lay_trunk {name input points} {
    global trunk_master segment
    set buffers {}
    set index 0
    set previous {}
    foreach point $points {
        lassign $point x y
        if {[llength $previous]} {
            lassign $previous x0 y0
            set pieces [expr {int(ceil((abs($x - $x0) + abs($y - $y0)) / $segment))}]
            for {set piece 1} {$piece < $pieces} {incr piece} {
                set xr [expr {$x0 + ($x - $x0) * $piece / double($pieces)}]
                set yr [expr {$y0 + ($y - $y0) * $piece / double($pieces)}]
                set input [add_buffer $trunk_master ${name}_$index $xr $yr $input]
                lappend buffers [list $input $xr $yr]
                incr index
            }
        }
        set input [add_buffer $trunk_master ${name}_$index $x $y $input]
        lappend buffers [list $input $x $y]
        incr index
        set previous $point
    }
    return $buffers
}

proc port_location {name} {
    global block
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean_location {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [$pin getAvgXY] found px py
        set x [expr {$x + [microns $px]}]
        set y [expr {$y + [microns $py]}]
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc nearest {buffers x y} {
    set best {}
    foreach buffer $buffers {
        lassign $buffer net bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $buffer $distance]
        }
    }
    return [lindex $best 0]
}

# Geometry
# The spine runs between the west column (R0) and the southeast column (MY). The notch's south edge, at half the
# die height, gives the inner corner.
set west_edge 0.0
set east_edge inf
foreach pin $partition_pins {
    set inst [$pin getInst]
    if {[$inst getOrient] eq "R0"} {
        set west_edge [expr {max($west_edge, [microns [[$inst getBBox] xMax]])}]
    } else {
        set east_edge [expr {min($east_edge, [microns [[$inst getBBox] xMin]])}]
    }
}
set spine_x [expr {($west_edge + $east_edge) / 2}]
set corner_y [expr {[microns [[$block getDieArea] yMax]] / 2}]
puts [format "spine centre x %.2f um, inner corner y %.2f um" $spine_x $corner_y]

foreach clock {clk axil_clk} {
    set port_net($clock) [[$block findBTerm $clock] getNet]
}

# Spine registers
# Registers and clock gates in the spine beside a row of partitions get a tree of their own, fed from that row's
# trunk buffer. Left on the register tree, they stretch it over the whole L, and its branches to the far ends of
# the spine came out up to 300 ps later than those in the corner.
set south_top 0.0
set north_bottom inf
foreach pin $partition_pins {
    set box [[$pin getInst] getBBox]
    if {[microns [$box yMin]] < $corner_y} {
        set south_top [expr {max($south_top, [microns [$box yMax]])}]
    } else {
        set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
    }
}

# Rows of partitions, by the y of their clock pins
set rows {}
foreach pin $partition_pins {
    lassign [$pin getAvgXY] found x y
    dict lappend rows [format %.2f [microns $y]] $pin
}

proc nearest_row {y} {
    global rows
    set nearest {}
    foreach row [dict keys $rows] {
        if {![llength $nearest] || abs($row - $y) < abs($nearest - $y)} {
            set nearest $row
        }
    }
    return $nearest
}

# A clock gate counts where its registers are. The placer left some stage gates up to 200 um from their
# registers, near the logic of their enables, so such a gate is moved to the middle of its registers.
set row_sinks {}
set moved_gates 0
foreach pin [$port_net(clk) getITerms] {
    if {![$pin isInputSignal]} {
        continue
    }
    set inst [$pin getInst]
    lassign [$pin getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    set registers {}
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set registers [lmap sink [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$sink isInputSignal]} continue
            set sink
        }]
    }
    if {[llength $registers]} {
        lassign [mean_location $registers] x y
    }
    if {$y >= $south_top && $y <= $north_bottom} {
        continue
    }
    if {[llength $registers]} {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        incr moved_gates
    }
    dict lappend row_sinks [nearest_row $y] $pin
}

# Each row's registers hang from a buffer of their own, on the port net until the trunk is laid, so that the
# builder gives them a tree of their own too.
set db [ord::get_db]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set row_feeds {}
dict for {row pins} $row_sinks {
    set output [add_buffer $trunk_master clk_row_[dict size $row_feeds] $spine_x $row $port_net(clk)]
    foreach pin $pins {
        $pin disconnect
        $pin connect $output
    }
    dict set row_feeds $row $output
    puts "row at y $row um: [llength $pins] clock pins"
}
puts "$moved_gates clock gates moved to their registers"

# Register trees of both clocks
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable

# Delay buffers out
# The builder delays its shorter trees to the row trees' latency, which is the trunk's job here, and left the
# corner's tree over 100 ps later than the partitions' registers. The padding below balances the trees instead.
set delay_buffers 0
foreach inst [lmap inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set inst
}] {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads [lmap pin [$output getITerms] {
        if {![$pin isInputSignal]} continue
        set pin
    }]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach pin $loads {
        $pin connect $input
    }
    incr delay_buffers
}
puts "$delay_buffers delay buffers taken out"

# Row feeds off the port net until the trunk is laid
dict for {row net} $row_feeds {
    [[[$net getFirstOutput] getInst] findITerm A] disconnect
}

# Each port net now drives the roots of its clock's register tree
foreach clock {clk axil_clk} {
    set roots($clock) [$port_net($clock) getITerms]
    puts "$clock register tree roots: [lmap pin $roots($clock) {[$pin getInst] getName}]"
}

# clk trunk
# From the west-edge pin east through slot 3 into the spine just north of the inner corner, then north and south
# along the spine with a buffer at every row of partitions.
set segment 45.0
lassign [port_location clk] port_x port_y
set slot3 [lay_trunk clk_trunk $port_net(clk) [list [list [expr {$port_x + 1.0}] $port_y] [list $spine_x $port_y]]]
set turn [lindex $slot3 end 0]
set south_points {}
set north_points {}
foreach y [lsort -real [dict keys $rows]] {
    if {$y < $corner_y} {
        set south_points [linsert $south_points 0 [list $spine_x $y]]
    } else {
        lappend north_points [list $spine_x $y]
    }
}
set turn_point [list $spine_x $port_y]
set south [lay_trunk clk_south $turn [linsert $south_points 0 $turn_point]]
set north [lay_trunk clk_north $turn [linsert $north_points 0 $turn_point]]

# Taps
# One buffer per row, in the spine, feeds the row's west and east partitions.
set tap_master [$db findMaster BUFx12_ASAP7_75t_L]
set taps {}
foreach buffer [concat $south $north] {
    lassign $buffer net x y
    set key [format %.2f $y]
    if {![dict exists $rows $key]} {
        continue
    }
    set name clk_tap_[dict size $taps]
    set output [add_buffer $tap_master $name $x $y $net]
    foreach pin [dict get $rows $key] {
        $pin connect $output
    }
    dict set taps $name [dict get $rows $key]
    if {[dict exists $row_feeds $key]} {
        [[[[dict get $row_feeds $key] getFirstOutput] getInst] findITerm A] connect $net
    }
}

# Register tree feeds
# Each register tree hangs from a trunk buffer near its root through a delay stage, ahead of which the padding
# goes. The clk registers take the nearest buffer of the clk trunk. axil_clk gets a trunk of its own from the
# south-edge pin to the spine and up to its root.
lassign [mean_location $roots(clk)] x y
lassign [nearest [concat $slot3 $south $north] $x $y] feed x y
set feed_stage(clk) [add_buffer $trunk_master clk_registers $x $y $feed]

lassign [port_location axil_clk] port_x port_y
lassign [mean_location $roots(axil_clk)] x y
set axil_trunk [lay_trunk axil_clk_trunk $port_net(axil_clk) [list [list $port_x [expr {$port_y + 1.0}]] \
    [list $spine_x [expr {$port_y + 1.0}]] [list $spine_x $y]]]
lassign [lindex $axil_trunk end] feed x y
set feed_stage(axil_clk) [add_buffer $trunk_master axil_clk_registers $x $y $feed]

foreach clock {clk axil_clk} {
    foreach pin $roots($clock) {
        $pin disconnect
        $pin connect $feed_stage($clock)
    }
    set feed_pin($clock) [[[$feed_stage($clock) getFirstOutput] getInst] findITerm A]
}

# Long register tree wires
# Wires of over 50 um give more than 60 ps of slew at the registers. The trunk's segments are shorter, so this
# repair leaves the trunk as it was laid.
repair_clock_nets -max_wire_length 50
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# Padding stages go ahead of a given pin. Their delay is taken from the first one.
set pad_master [$db findMaster BUFx2_ASAP7_75t_L]
set pads 0

proc insert_stage {pin} {
    global pad_master pads
    lassign [[$pin getInst] getLocation] x y
    set output [add_buffer $pad_master clock_pad_$pads [microns $x] [microns $y] [$pin getNet]]
    incr pads
    $pin disconnect
    $pin connect $output
}

proc remove_stage {pin} {
    set net [$pin getNet]
    set stage [[$net getFirstOutput] getInst]
    if {![string match clock_pad_* [$stage getName]]} {
        return 0
    }
    set input [[$stage findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    $pin connect $input
    return 1
}

proc sta_pin {pin} {
    return [get_pins -of_objects [get_cells [[$pin getInst] getName]] -filter "lib_pin_name == [[$pin getMTerm] getName]"]
}

# Early, late and midway arrival in ps of the clock's rising edge at an STA pin
proc clock_times {pin clock {corner SS}} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set time {}
        dict for {key value} [::clock_arrival::edges $vertex rise $side] {
            lassign $key name at edge
            if {$name eq $clock && $at eq $corner && $edge eq "rise"} {
                set time [sta::time_sta_ui $value]
            }
        }
        if {$time eq ""} {
            error "$clock does not reach [get_full_name $pin] at $corner"
        }
        lappend times $time
    }
    return [list {*}$times [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

proc arrival {pin clock} {
    return [lindex [clock_times [sta_pin $pin] $clock] 2]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc tap_arrival {pins} {
    return [mean [lmap pin $pins {arrival $pin clk}]]
}

# Register clock pins at either end of the worst path to every endpoint between the two clocks
proc crossing_pins {} {
    set registers [::clock_arrival::latencies [::clock_arrival::macros]]
    set clock_pins {}
    set instances {}
    foreach clock {clk axil_clk} {
        foreach pin [dict keys [dict get $registers $clock]] {
            dict set clock_pins [get_full_name $pin] [list $clock $pin]
            dict set instances [get_full_name [$pin instance]] [list $clock $pin]
        }
    }
    set found {clk {} axil_clk {}}
    foreach {from to} {clk axil_clk axil_clk clk} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
            set registers_on_path {}
            set name [get_full_name [[$end pin] instance]]
            if {[dict exists $instances $name]} {
                lappend registers_on_path [dict get $instances $name]
            }
            foreach pin [[$end path] pins] {
                set name [get_full_name $pin]
                if {[dict exists $clock_pins $name]} {
                    lappend registers_on_path [dict get $clock_pins $name]
                }
            }
            foreach register $registers_on_path {
                lassign $register clock pin
                dict set found $clock [get_full_name $pin] $pin
            }
        }
    }
    return $found
}

proc crossing_means {{corner SS}} {
    set result {}
    dict for {clock pins} [crossing_pins] {
        set times [lmap pin [dict values $pins] {lindex [clock_times $pin $clock $corner] 2}]
        dict set result $clock [list [llength $times] [mean $times]]
    }
    return $result
}

# Pad delay, from a first stage at the earliest tap
set earliest {}
dict for {name pins} $taps {
    set time [tap_arrival $pins]
    if {![llength $earliest] || $time < [lindex $earliest 1]} {
        set earliest [list $name $time]
    }
}
set probe_pin [[$block findInst [lindex $earliest 0]] findITerm A]
insert_stage $probe_pin
estimate_parasitics -placement
set probe [[[$probe_pin getNet] getFirstOutput] getInst]
set pad_delay [expr {[arrival [$probe findITerm Y] clk] - [arrival [$probe findITerm A] clk]}]
puts [format "pad stage delay %.1f ps" $pad_delay]

# Partition clock pins
# Whole stages up to the latest tap, then one more where over half a stage is left.
foreach pass {whole half} {
    for {set round 0} {$round < 8} {incr round} {
        estimate_parasitics -placement
        set times [dict map {name pins} $taps {tap_arrival $pins}]
        set latest [tcl::mathfunc::max {*}[dict values $times]]
        set added 0
        dict for {name time} $times {
            set stages [expr {$pass eq "whole" ? int(($latest - $time) / $pad_delay)
                : ($latest - $time > $pad_delay / 2 ? 1 : 0)}]
            for {set stage 0} {$stage < $stages} {incr stage} {
                insert_stage [[$block findInst $name] findITerm A]
                incr added
            }
        }
        if {!$added || $pass eq "half"} {
            break
        }
    }
}

# Register trees
# The tree builder balances the gated branches against the free ones only coarsely, and its branches to the far
# ends of the spine arrive late. Every branch is therefore padded up to its latest sibling, from the leaves up, so
# that a padding stage serves a whole subtree where it can. A second pass takes up what the first one misjudged.
proc tree_children {net} {
    set children {}
    set sinks {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set output [[$inst findITerm GCLK] getNet]
        } elseif {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
        } else {
            lappend sinks $pin
            continue
        }
        if {$output ne "NULL"} {
            lappend children [list $pin $output]
        }
    }
    return [list $children $sinks]
}

# Returns the number and mean arrival of the registers below the net, and adds the stages that its branches need
# to the padding dictionary
proc balance_below {net arrivals} {
    global pad_delay padding
    lassign [tree_children $net] children sinks
    # Registers on a leaf net share one arrival. Beside branches, each can be padded alone.
    set branches {}
    set times {}
    foreach pin $sinks {
        if {![dict exists $arrivals $pin]} {
            continue
        }
        if {[llength $children]} {
            lappend branches [list $pin 1 [dict get $arrivals $pin]]
        } else {
            lappend times [dict get $arrivals $pin]
        }
    }
    if {[llength $times]} {
        lappend branches [list {} [llength $times] [mean $times]]
    }
    foreach child $children {
        lassign $child pin output
        lassign [balance_below $output $arrivals] count average
        if {$count} {
            lappend branches [list $pin $count $average]
        }
    }
    if {![llength $branches]} {
        return {0 0.0}
    }
    set latest [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 2}]]
    set total 0
    set sum 0.0
    foreach branch $branches {
        lassign $branch pin count average
        if {$pin ne ""} {
            set stages [expr {round(($latest - $average) / $pad_delay)}]
            if {$stages > 0} {
                dict set padding $pin $stages
                set average [expr {$average + $stages * $pad_delay}]
            }
        }
        incr total $count
        set sum [expr {$sum + $count * $average}]
    }
    return [list $total [expr {$sum / $total}]]
}

proc register_arrivals {clock} {
    set arrivals {}
    dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        dict set arrivals [sta::sta_to_db_pin $pin] [sta::time_sta_ui [dict get $times SS]]
    }
    return $arrivals
}

# Number and mean arrival of the registers below the net, without padding
proc mean_below {net arrivals} {
    global padding
    set kept $padding
    set result [balance_below $net $arrivals]
    set padding $kept
    return $result
}

set register_feeds [list clk $feed_stage(clk) axil_clk $feed_stage(axil_clk)]
dict for {key net} $row_feeds {
    lappend register_feeds clk $net
}
foreach {clock net} $register_feeds {
    foreach pass {1 2} {
        estimate_parasitics -placement
        set padding {}
        balance_below $net [register_arrivals $clock]
        set stages 0
        dict for {pin count} $padding {
            for {set stage 0} {$stage < $count} {incr stage} {
                insert_stage $pin
            }
            incr stages $count
        }
        puts "[$net getName] register tree, pass $pass: $stages padding stages at [dict size $padding] branches"
    }
}

# Partition insertion delay at each corner from its model, the rising edge of the clock pin's
# min_clock_tree_path and max_clock_tree_path
set internal {}
foreach corner $corners {
    set file [open $partition_lib($corner)]
    set model [read $file]
    close $file
    foreach side {min max} {
        set pattern [format {timing_type\s*:\s*"?%s_clock_tree_path"?\s*;\s*cell_rise\s*\([^)]*\)\s*\{([^\}]*)\}} $side]
        set values {}
        foreach {match table} [regexp -all -inline $pattern $model] {
            regexp {values\s*\(([^)]*)\)} $table -> numbers
            lappend values {*}[regexp -all -inline {[-+0-9.eE]+} $numbers]
        }
        if {![llength $values]} {
            error "no ${side}_clock_tree_path on the clock pin in $partition_lib($corner)"
        }
        dict set internal $corner $side [tcl::mathfunc::$side {*}$values]
    }
    puts [format "partition insertion delay at %s %.1f to %.1f ps" $corner [dict get $internal $corner min] \
        [dict get $internal $corner max]]
}
set internal_mid [expr {([dict get $internal SS min] + [dict get $internal SS max]) / 2}]

# clk registers
# Their mean arrival is the partition clock pins' mean arrival plus the partition's own insertion delay.
proc pad_feed {pin deficit} {
    global pad_delay
    set stages [expr {round($deficit / $pad_delay)}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_stage $pin
    }
    for {set stage 0} {$stage < -$stages} {incr stage} {
        if {![remove_stage $pin]} {
            puts [format "register tree %.1f ps late with no padding left to take out" [expr {-$deficit}]]
            return 0
        }
    }
    return $stages
}

# A feed with no padding left to take out is moved one trunk buffer nearer the root, as long as its input wire stays
# within one trunk segment. Moved further, a feed got a 268 um clock wire without repeaters, and a repeated branch
# would be as slow as the trunk, so such a row stays late and the skew reports show it: on the placement with the
# port bands open, two rows stayed 77 and 79 um short of the next step, and the nominal skew through the hierarchy
# at SS was 136.4 ps (83.8 ps with the long wire on an earlier placement).
proc hang_earlier {pin} {
    global segment dbu
    set driver [[[$pin getNet] getFirstOutput] getInst]
    if {![regexp {^clk_(trunk|south|north)_\d+$} [$driver getName]]} {
        return 0
    }
    set input [[$driver findITerm A] getNet]
    if {[$input getFirstOutput] eq "NULL"} {
        return 0
    }
    set earlier [[$input getFirstOutput] getInst]
    lassign [$earlier getLocation] x0 y0
    lassign [[$pin getInst] getLocation] x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$length > $segment} {
        puts [format "%s stays on %s: the input of %s lies %.1f um away" [[$pin getInst] getName] \
            [$driver getName] [$driver getName] $length]
        return 0
    }
    $pin disconnect
    $pin connect $input
    puts "[[$pin getInst] getName] now hangs from the input of [$driver getName]"
    return 1
}

# The corner's tree and each row's tree are padded alone. A tree that stays late once no padding is left and its
# feed can't move up the trunk sets the target instead: every partition tap gets one more stage, so the pins'
# mean arrival and with it the target move later, and the other trees are padded up to it. Without this, on the
# placement with the port bands open, the two rows at the ends of the spine stayed 17 and 75 ps late and the
# nominal skew through the hierarchy at SS was 136.4 ps.
set padding {}
set clock_feeds [list $feed_stage(clk) {*}[dict values $row_feeds]]
set tap_stages 0
for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set pin_mean [mean [lmap pin $partition_pins {arrival $pin clk}]]
    set arrivals [register_arrivals clk]
    set changed 0
    foreach net $clock_feeds {
        lassign [mean_below $net $arrivals] count average
        set deficit [expr {$pin_mean + $internal_mid - $average}]
        puts [format "%s: %d registers, mean %.1f ps, %.1f ps to the target" [$net getName] $count $average $deficit]
        set feed_input [[[$net getFirstOutput] getInst] findITerm A]
        if {[pad_feed $feed_input $deficit]} {
            set changed 1
        } elseif {$deficit < -$pad_delay / 2 && [hang_earlier $feed_input]} {
            set changed 1
        } elseif {$deficit < -$pad_delay / 2} {
            set late 1
        }
    }
    if {[info exists late]} {
        unset late
        foreach name [dict keys $taps] {
            insert_stage [[$block findInst $name] findITerm A]
        }
        incr tap_stages
        puts "every partition tap one stage later, $tap_stages in all"
        set changed 1
    }
    if {!$changed} {
        break
    }
}
if {$changed} {
    puts "register trees still moving after 16 rounds; the skew reports below show what is left"
}

# axil_clk registers, to clk at the crossing registers
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set means [crossing_means]
    set deficit [expr {[lindex [dict get $means clk] 1] - [lindex [dict get $means axil_clk] 1]}]
    if {![pad_feed $feed_pin(axil_clk) $deficit]} {
        break
    }
}
detailed_placement

# The partitions' insertion delays in the model carry the constraints' 5% derates. Taken off, they give the
# nominal range that is compared with the top's midway arrivals. Returns the nominal range of clk arrivals through
# the hierarchy.
proc report_tree {corner} {
    global partition_pins internal
    puts "tree at $corner"
    estimate_parasitics -placement
    set early {}
    set late {}
    set middle {}
    foreach pin $partition_pins {
        lassign [clock_times [sta_pin $pin] clk $corner] times(early) times(late) times(middle)
        foreach kind {early late middle} {
            lappend $kind $times($kind)
        }
        puts [format "partition clock pin %s early %.1f late %.1f midway %.1f ps" [[$pin getInst] getName] \
            $times(early) $times(late) $times(middle)]
    }
    set pin_low [tcl::mathfunc::min {*}$middle]
    set pin_high [tcl::mathfunc::max {*}$middle]
    puts [format "partition clock pins midway %.1f to %.1f ps, spread %.1f ps, early %.1f, late %.1f ps" $pin_low \
        $pin_high [expr {$pin_high - $pin_low}] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    set partition_early [expr {[tcl::mathfunc::min {*}$early] + [dict get $internal $corner min]}]
    set partition_late [expr {[tcl::mathfunc::max {*}$late] + [dict get $internal $corner max]}]
    set partition_low [expr {$pin_low + [dict get $internal $corner min] / 0.95}]
    set partition_high [expr {$pin_high + [dict get $internal $corner max] / 1.05}]

    set registers [::clock_arrival::latencies [::clock_arrival::macros]]
    foreach clock {clk axil_clk} {
        set early {}
        set late {}
        set middle {}
        foreach pin [dict keys [dict get $registers $clock]] {
            lassign [clock_times $pin $clock $corner] times(early) times(late) times(middle)
            foreach kind {early late middle} {
                lappend $kind $times($kind)
            }
        }
        set low($clock) [tcl::mathfunc::min {*}$middle]
        set high($clock) [tcl::mathfunc::max {*}$middle]
        set first($clock) [tcl::mathfunc::min {*}$early]
        set last($clock) [tcl::mathfunc::max {*}$late]
        puts [format "%s registers %d, midway %.1f to %.1f ps, mean %.1f ps, early %.1f, late %.1f ps" $clock \
            [llength $middle] $low($clock) $high($clock) [mean $middle] $first($clock) $last($clock)]
    }

    puts [format "partition registers through their pins, nominal %.1f to %.1f ps, derated %.1f to %.1f ps" \
        $partition_low $partition_high $partition_early $partition_late]
    set window [list [expr {min($low(clk), $partition_low)}] [expr {max($high(clk), $partition_high)}]]
    puts [format "clk skew through the hierarchy, nominal %.1f ps, derated %.1f ps" \
        [expr {[lindex $window 1] - [lindex $window 0]}] \
        [expr {max($last(clk), $partition_late) - min($first(clk), $partition_early)}]]
    dict for {clock figures} [crossing_means $corner] {
        puts [format "crossing registers %s %d, mean arrival %.1f ps" $clock {*}$figures]
    }
    return $window
}

proc report_slack {} {
    global corners
    foreach corner $corners {
        puts [format "%s setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
}

puts "tree before repair"
set window [report_tree SS]

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc constraints/armyworm_me.func.sdc
read_sdc constraints/armyworm_me.scan.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Long nets
# repair_timing leaves long nets into the partitions' pins unbuffered (a 290 um net into src_valid missed setup by
# 26 ps), and the tree's padding leaves a few slew misses. A length bound has repair_design take both.
repair_design -max_wire_length 200
estimate_parasitics -placement

puts "timing before repair"
report_slack

# Setup first, then hold, both with margin
repair_timing -setup -setup_margin 10 -skip_last_gasp
puts "timing after setup repair"
report_slack

# Useful skew
# A register that still misses setup is clocked later by whole padding stages, as far as its own launched paths and
# its hold allow, and only while the skew through the hierarchy stays under 100 ps. The pin stage's frame
# comparators (port_last_column, port_last_row) take their operands from slot 3, 400 um away, and are the ones
# that need it. Registers on port paths stay at the mean, which their port budgets count from.
set skew_limit 100.0
set skew_margin 10.0
set latest_allowed [expr {[lindex $window 0] + $skew_limit - $skew_margin}]
set port_pins [concat [all_inputs -no_clocks] [all_outputs]]
set clock_pins {}
dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
}
# Each search frees the paths of the one before, so the endpoints are read out first.
set misses [lmap end [find_timing_paths -path_delay max -scenes SS -group_path_count 100 -endpoint_path_count 1 \
    -slack_max 0] {list [[$end pin] instance] [sta::time_sta_ui [$end slack]]}]
set skewed 0
foreach miss $misses {
    lassign $miss register slack
    set name [get_full_name $register]
    if {![dict exists $clock_pins $name]} {
        continue
    }
    if {[llength [find_timing_paths -from $port_pins -to $register -group_path_count 1]]
        || [llength [find_timing_paths -from $register -to $port_pins -group_path_count 1]]} {
        puts "useful skew: $name is on a port path"
        continue
    }
    set missing [expr {$skew_margin - $slack}]
    set launched [lmap path [find_timing_paths -from $register -path_delay max -group_path_count 1] {
        expr {[sta::time_sta_ui [$path slack]] - $skew_margin}
    }]
    set held [lmap path [find_timing_paths -to $register -path_delay min -group_path_count 1] {
        expr {[sta::time_sta_ui [$path slack]] - $skew_margin}
    }]
    set pin [dict get $clock_pins $name]
    set room [expr {$latest_allowed - [lindex [clock_times $pin clk] 2]}]
    set allowed [tcl::mathfunc::min $room {*}$launched {*}$held]
    set stages [expr {min(int(ceil($missing / $pad_delay)), int(floor($allowed / $pad_delay)))}]
    puts [format "useful skew: %s misses %.1f ps, room %.1f ps, %d stages" $name $missing $allowed $stages]
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_stage [sta::sta_to_db_pin $pin]
    }
    if {$stages > 0} {
        incr skewed
    }
}
if {$skewed} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 10 -skip_last_gasp
}

# Hold repair may take the kit's delay cells (HB1xp67 to HB4xp67), which the synthesis list bars with the other *xp*
# cells. With buffers alone this stage put in 5,914 hold buffers, most of them in the spine and the port bands, where
# the global route overflows; in the partition the delay cells took the clock tree's hold buffers from 3,790 to 1,463
# and ended the overflow of its global route after repair (runs/search_partition_route4.rst).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Every supply pin on its net, new buffers too
global_connect
set floating 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    error "$floating supply pins are on no net"
}

# Reports
puts "tree after repair"
foreach corner $corners {
    report_tree $corner
}
puts "timing after repair"
report_slack
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
    -format full_clock_expanded > $::env(TOP_BUILD)/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
    -format full_clock_expanded >> $::env(TOP_BUILD)/cts_timing.rpt

# Cells added here, by the last part of their names
set counts {}
foreach inst [$block getInsts] {
    regsub {^.*[^\\]/} [$inst getName] {} name
    switch -regexp $name {
        {^(clk|axil_clk)_(trunk|south|north|tap|row)_\d+$} -
        {^(clk|axil_clk)_registers$} { dict incr counts "trunk and taps" }
        {^clock_pad_} { dict incr counts "padding" }
        {^(clkbuf|clkload|delaybuf)} { dict incr counts "tree builder" }
        {^hold\d+$} { dict incr counts "hold repair" }
    }
}
dict for {kind count} $counts {
    puts "cells, $kind: $count"
}

write_db $::env(TOP_BUILD)/cts.odb
