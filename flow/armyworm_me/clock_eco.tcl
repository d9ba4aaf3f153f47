# Armyworm-ME top: clock changes of the ECO round (eco.tcl), on the routed database with extracted wires. The caller
# has loaded the database with its corners (load.tcl, TT among them), the constraints and the parasitics.
#
# Sign-off holds the clock pins of the registers on port paths within 5% of the period (42.1 ps) of the mean register
# arrival at every corner, and the clock pins' slew to 60 ps at TT; the skew through the hierarchy is held to 100 ps.
# The top built at 90851e1 missed all three: 90 of 491 port registers over at SS, the latest
# u_dispatcher/port_block_y[0] 49.7 ps after the mean; 30 clock pins of u_axil_regs at 63.2 ps at TT, behind a repair
# buffer (wire4611) 47 um from the centroid of its 14 sinks; and 128.9 ps through the hierarchy
# (runs/armyworm_me_route5.rst). On its routed database with extracted wires, the registers below the corner feed
# (clk_registers) came to a mean of 680.9 ps at SS and those of the rows 718.2 to 756.6 ps, where the clock-tree stage
# had balanced them all on placement's estimate of M5 wires.

# Latency of each register clock pin (the database's pin) of a clock at a corner, in ps, midway between early and late: the measure of
# the port budgets and of sign-off's port-register check (::clock_arrival, from the sign-off SDC helper that the
# constraints source)
proc register_arrivals {clock corner} {
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        if {[dict exists $corners $corner]} {
            dict set arrivals [sta::sta_to_db_pin $pin] [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    return $arrivals
}

# Names of the registers on port paths: those that a data input reaches and those that reach an output, through
# combinational cells. The clocks, the test controls (held low in operation, and false paths in the flow) and the scan
# ports (whose scan multiplexers are held in operation) are left out, as in operation.
proc port_registers {} {
    global block
    set found {}
    set seen {}
    set forward {}
    set backward {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
                || [regexp {^(clk|axil_clk|scan_en|test_mode|scan_in.*|scan_out.*)$} [$port getName]]} {
            continue
        }
        if {[$port getIoType] eq "INPUT"} {
            lappend forward $net
        } else {
            lappend backward $net
        }
    }
    while {[llength $forward]} {
        set net [lindex $forward end]
        set forward [lrange $forward 0 end-1]
        if {[dict exists $seen f[$net getId]]} {
            continue
        }
        dict set seen f[$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            } elseif {[$master isSequential]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend forward [$out getNet]
                }
            }
        }
    }
    while {[llength $backward]} {
        set net [lindex $backward end]
        set backward [lrange $backward 0 end-1]
        if {[dict exists $seen b[$net getId]]} {
            continue
        }
        dict set seen b[$net getId] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        } elseif {[$master isSequential]} {
            dict set found [$inst getName] 1
            continue
        }
        foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial]} {
                lappend backward [$in getNet]
            }
        }
    }
    return [dict keys $found]
}

# Spread of the register clocks at a corner: all registers of a clock, and those on port paths (port_registers)
# against the mean of all, which is what sign-off holds to 5% of the period
proc report_port_registers {clock corner title} {
    global block
    set arrivals [register_arrivals $clock $corner]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set worst 0.0
    set worst_name ""
    set count 0
    foreach name [port_registers] {
        set pin [[$block findInst $name] findITerm CLK]
        if {$pin eq "NULL" || ![dict exists $arrivals $pin]} {
            continue
        }
        incr count
        set deviation [expr {[dict get $arrivals $pin] - $mean}]
        if {abs($deviation) > abs($worst)} {
            set worst $deviation
            set worst_name $name
        }
    }
    puts [format "clocks %s: %s at %s, %d registers from %.1f to %.1f ps, mean %.1f ps; %d on port paths, the furthest\
        %+.1f ps from the mean (%s)" $title $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] $mean $count $worst $worst_name]
}

# The partition's clock tree in its model: the rising min_clock_tree_path and max_clock_tree_path of the clock pin, in
# ps (as the clock-tree stage reads them, cts.tcl)
proc partition_tree {lib} {
    set file [open $lib]
    set model [read $file]
    close $file
    set bounds {}
    foreach side {min max} {
        set pattern [format {timing_type\s*:\s*"?%s_clock_tree_path"?\s*;\s*cell_rise\s*\([^)]*\)\s*\{([^\}]*)\}} $side]
        set values {}
        foreach {match table} [regexp -all -inline $pattern $model] {
            regexp {values\s*\(([^)]*)\)} $table -> numbers
            lappend values {*}[regexp -all -inline {[-+0-9.eE]+} $numbers]
        }
        if {![llength $values]} {
            error "no ${side}_clock_tree_path on the clock pin in $lib"
        }
        lappend bounds [tcl::mathfunc::$side {*}$values]
    }
    return $bounds
}

# The register feed above a register clock pin: the clock-tree stage's buffer that starts the register trees of the
# corner (clk_registers, axil_clk_registers) or of a row (clk_row_N), or "" for none
proc register_feed {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 96} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^(clk_registers|axil_clk_registers|clk_row_\d+)$} [$inst getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# A padding stage (the clock-tree stage's BUFx2) ahead of a pin, and the removal of the clock-tree stage's padding
# stage ahead of it. Both return the nets whose pins they changed.
set ::eco_pads 0
proc add_pad {pin} {
    global block
    set input [$pin getNet]
    set name eco_clock_pad_$::eco_pads
    incr ::eco_pads
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    $inst setLocation {*}[[$pin getInst] getLocation]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $pin disconnect
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $pin connect $output
    return [list $input $output]
}
proc take_pad {pin} {
    set net [$pin getNet]
    set stage [[$net getFirstOutput] getInst]
    if {![string match clock_pad_* [$stage getName]] || [llength [$net getITerms]] != 2} {
        return {}
    }
    set input [[$stage findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    $pin connect $input
    return [list $input]
}
# The same for the clock-tree stage's padding stage right after a feed buffer, where none is left ahead of it
proc take_pad_after {feed} {
    set net [[$feed findITerm Y] getNet]
    if {[llength [$net getITerms]] != 2} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set stage [$iterm getInst]
        }
    }
    if {![string match clock_pad_* [$stage getName]]} {
        return {}
    }
    set output [[$stage findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    foreach iterm $loads {
        $iterm connect $net
    }
    return [list $net]
}

# Late arrival in ps of a clock's rising edge at a database pin at a corner: the measure of the skew check through the
# hierarchy (scripts/check_flat_timing.tcl), which takes the latest rising arrival at each clock pin at SS
proc late_arrival {iterm clock corner} {
    set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
        -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
    sta::worst_slack_cmd max
    set key [list $clock $corner rise]
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    if {![dict exists $times $key]} {
        error "$clock does not reach [get_full_name $pin] at $corner"
    }
    return [sta::time_sta_ui [dict get $times $key]]
}

# Padding stages that take_pad and take_pad_after can remove at a feed: those ahead of its input, each alone on its
# output net, or else those right after its output, each alone on its input net
proc removable_pads {feed} {
    set count 0
    set net [[$feed findITerm A] getNet]
    while {[llength [$net getITerms]] == 2 && [set driver [$net getFirstOutput]] ne "NULL"
            && [string match clock_pad_* [[$driver getInst] getName]]} {
        incr count
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$count} {
        return $count
    }
    set net [[$feed findITerm Y] getNet]
    while {[llength [$net getITerms]] == 2} {
        set stage ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set stage [$iterm getInst]
            }
        }
        if {$stage eq "" || ![string match clock_pad_* [$stage getName]]} {
            break
        }
        incr count
        set net [[$stage findITerm Y] getNet]
    }
    return $count
}

# The buffer ahead of a feed that has no padding stage to remove, where the feed may take that buffer's input net
# instead (one stage earlier): a buffer of the clock-tree stage's trunk (clk_trunk_*, clk_south_*, clk_north_*,
# clk_tap_*), or "" for none
proc upstream_stage {feed} {
    set driver [[[$feed findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    if {![regexp {^clk_(trunk|south|north|tap)_\d+$} [$inst getName]] || [$inst findITerm A] eq "NULL"
            || [[$inst findITerm A] getNet] eq "NULL"} {
        return ""
    }
    return $inst
}

# Moves a feed's input one stage up the trunk (upstream_stage). Returns the nets whose pins changed.
proc hop_upstream {feed} {
    set stage [upstream_stage $feed]
    set pin [$feed findITerm A]
    set old [$pin getNet]
    set new [[$stage findITerm A] getNet]
    $pin disconnect
    $pin connect $new
    return [list $old $new]
}

# Register groups of clk: the registers that share the driver of their clock net (a leaf buffer, a clock gate or a
# padding stage), with their feed and their late arrivals at a corner. {driver {feed lows highs count}}
proc register_groups {corner} {
    set groups {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set iterm [sta::sta_to_db_pin $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set late [late_arrival $iterm clk $corner]
        if {[dict exists $groups $inst]} {
            lassign [dict get $groups $inst] feed low high count
            dict set groups $inst [list $feed [expr {min($low, $late)}] [expr {max($high, $late)}] [incr count]]
        } else {
            dict set groups $inst [list [register_feed $iterm] $late $late 1]
        }
    }
    return $groups
}

# Aligns the late arrivals of the clk registers, the top's and the partitions', for the skew check through the
# hierarchy, which holds their span to 100 ps (doc/plan.rst, clock skew budget), in two steps on the extracted wires:
#
# Feeds. Each register feed is padded or unpadded by whole stages, and a feed with no padding stage to remove may
# take its input one trunk stage earlier (upstream_stage), so that the latest register of the top comes no later
# than the latest partition register where the feeds allow, and each feed's latest register as near that as it can
# without passing it. The partitions' registers lie from their clock pins' late arrivals plus their model's
# min_clock_tree_path to the pins plus its max_clock_tree_path. The model's latest equals the flat timing's
# (280.0 ps after the pin on the layout of runs/armyworm_me_route6.rst) and its earliest lies below it (203.4 ps
# against 215.9 ps), so that the top's registers are aimed inside the span with that much to spare.
#
# Groups. Then every register group (the registers on one leaf buffer or clock gate) whose earliest register lies
# below the partitions' earliest gets padding stages at its driver's input, as many as lift it there without taking
# its latest register past the overall latest. Clock gates delay their registers by about 40 ps against the
# ungated leaves of the same feed, which the tree builder balances only coarsely: on the routed database of
# runs/armyworm_me_route6.rst clk_row_3's ungated registers arrived at 757.0 to 768.4 ps at SS and those behind
# g_north[5]'s fill stage gate at 807.0 to 814.9 ps.
#
# axil_clk's feed takes the stages of clk's corner feed, which holds the clk side of the crossing registers, so that
# the crossings keep the balance they were routed with. spef_stem names the extraction to read again after the feeds'
# changes. Returns the names of the nets whose pins changed.
proc balance_register_feeds {corner partition_lib max_stages spef_stem} {
    global block
    set lows {}
    set highs {}
    set counts {}
    dict for {driver group} [register_groups $corner] {
        lassign $group feed low high count
        if {$feed eq ""} {
            continue
        }
        dict set lows $feed [expr {[dict exists $lows $feed] ? min([dict get $lows $feed], $low) : $low}]
        dict set highs $feed [expr {[dict exists $highs $feed] ? max([dict get $highs $feed], $high) : $high}]
        dict incr counts $feed $count
    }
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "search_partition"} {
            lappend pins [late_arrival [$inst findITerm clk] clk $corner]
        }
    }
    lassign [partition_tree $partition_lib] tree_min tree_max
    set part_low [expr {[tcl::mathfunc::min {*}$pins] + $tree_min}]
    set part_high [expr {[tcl::mathfunc::max {*}$pins] + $tree_max}]

    # The late delay of one padding stage: the clock-tree stage's pad ahead of the corner feed
    set feed_pin [[$block findInst clk_registers] findITerm A]
    set probe [[[$feed_pin getNet] getFirstOutput] getInst]
    if {![string match clock_pad_* [$probe getName]]} {
        error "no padding stage ahead of clk_registers to measure"
    }
    set pad_delay [expr {[late_arrival [$probe findITerm Y] clk $corner] - [late_arrival [$probe findITerm A] clk $corner]}]

    set feeds [lsort [dict keys $counts]]
    set top_low [tcl::mathfunc::min {*}[dict values $lows]]
    set top_high [tcl::mathfunc::max {*}[dict values $highs]]
    puts [format "feeds at %s (late): partitions %.1f to %.1f ps (clock pins %.1f to %.1f, tree %.1f to %.1f), top's\
        registers %.1f to %.1f ps, overall %.1f ps; pad stage %.1f ps" $corner $part_low $part_high \
        [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $tree_min $tree_max $top_low $top_high \
        [expr {max($part_high, $top_high) - min($part_low, $top_low)}] $pad_delay]

    # Each feed's earliest reach: its removable pads, or a hop up the trunk
    set earliest {}
    foreach feed $feeds {
        set inst [$block findInst $feed]
        set removable [removable_pads $inst]
        set hop 0.0
        if {!$removable && [set stage [upstream_stage $inst]] ne ""} {
            set hop [expr {[late_arrival [$stage findITerm Y] clk $corner] - [late_arrival [$stage findITerm A] clk $corner]}]
        }
        set reach [expr {$removable ? -min($max_stages, $removable) * $pad_delay : -$hop}]
        dict set earliest $feed [list [expr {min($max_stages, $removable)}] $hop $reach]
        puts [format "feed %s: %d registers, %.1f to %.1f ps, %d pads removable, %.1f ps from a trunk hop" $feed \
            [dict get $counts $feed] [dict get $lows $feed] [dict get $highs $feed] $removable $hop]
    }
    # The overall latest: the partitions' or the earliest that the top's latest feed can reach
    set latest $part_high
    foreach feed $feeds {
        set latest [expr {max($latest, [dict get $highs $feed] + [lindex [dict get $earliest $feed] 2])}]
    }
    # Each feed as late as it can be without passing the overall latest
    set plan {}
    foreach feed $feeds {
        lassign [dict get $earliest $feed] removable hop reach
        set high [dict get $highs $feed]
        if {$high + $reach > $latest + 0.05} {
            error "feed $feed can't reach the overall latest"
        }
        set k [expr {min($max_stages, int(floor(($latest - $high) / $pad_delay + 1e-6)))}]
        if {$k >= 0 || $removable} {
            set k [expr {max($k, -$removable)}]
            dict set plan $feed [list $k [expr {$k * $pad_delay}]]
        } elseif {$hop > 0} {
            dict set plan $feed [list hop [expr {-$hop}]]
        } else {
            dict set plan $feed [list 0 0.0]
        }
    }
    set tlow 1e9
    set thigh -1e9
    foreach feed $feeds {
        set delta [lindex [dict get $plan $feed] 1]
        set tlow [expr {min($tlow, [dict get $lows $feed] + $delta)}]
        set thigh [expr {max($thigh, [dict get $highs $feed] + $delta)}]
    }
    puts [format "feeds planned: top's registers %.1f to %.1f ps, overall latest %.1f ps" $tlow $thigh $latest]

    set changed {}
    set corner_stages 0
    foreach feed $feeds {
        lassign [dict get $plan $feed] stages delta
        set inst [$block findInst $feed]
        set pin [$inst findITerm A]
        if {$stages eq "hop"} {
            lappend changed {*}[lmap net [hop_upstream $inst] {$net getName}]
            puts [format "feed %s: one trunk stage earlier, %.1f ps" $feed $delta]
            continue
        }
        set done 0
        for {set stage 0} {$stage < abs($stages)} {incr stage} {
            if {$stages > 0} {
                set nets [add_pad $pin]
            } else {
                set nets [take_pad $pin]
                if {![llength $nets]} {
                    set nets [take_pad_after $inst]
                }
            }
            if {![llength $nets]} {
                break
            }
            lappend changed {*}[lmap net $nets {$net getName}]
            incr done [expr {$stages > 0 ? 1 : -1}]
        }
        if {$done != $stages} {
            error "feed $feed: $done of $stages stages made"
        }
        if {$feed eq "clk_registers"} {
            set corner_stages $done
        }
        puts [format "feed %s: %+d stages" $feed $done]
    }
    set pin [[$block findInst axil_clk_registers] findITerm A]
    set done 0
    for {set stage 0} {$stage < abs($corner_stages)} {incr stage} {
        set nets [expr {$corner_stages > 0 ? [add_pad $pin] : [take_pad $pin]}]
        if {![llength $nets]} {
            break
        }
        lappend changed {*}[lmap net $nets {$net getName}]
        incr done [expr {$corner_stages > 0 ? 1 : -1}]
    }
    puts [format "feed axil_clk_registers: %+d stages, as clk_registers" $done]

    # Groups, timed again after the feeds' changes: the changed nets take the placement estimate and every other net
    # its extracted wires again (the estimator does not follow direct edits of the database, EST-0104)
    estimate_parasitics -placement
    foreach scene $::corners {
        read_spef -corner $scene $spef_stem.$scene.spef
    }
    read_sdc constraints/armyworm_me.func.sdc
    read_sdc constraints/armyworm_me.scan.sdc
    set_propagated_clock [all_clocks]
    set padded 0
    set stages 0
    set left 0
    dict for {driver group} [register_groups $corner] {
        lassign $group feed low high count
        if {$low >= $part_low} {
            continue
        }
        set k [expr {min($max_stages, int(ceil(($part_low - $low) / $pad_delay)))}]
        while {$k > 0 && $high + $k * $pad_delay > $latest} {
            incr k -1
        }
        if {$k == 0 || [regexp {^(clk_registers|axil_clk_registers|clk_row_\d+)$} [$driver getName]]} {
            incr left
            continue
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        for {set stage 0} {$stage < $k} {incr stage} {
            lappend changed {*}[lmap net [add_pad $input] {$net getName}]
        }
        incr padded
        incr stages $k
    }
    puts [format "groups below the partitions' earliest (%.1f ps): %d padded with %d stages, %d left" $part_low \
        $padded $stages $left]

    # A net that a later removal took out is gone
    set names {}
    foreach name [lsort -unique $changed] {
        if {[$block findNet $name] ne "NULL"} {
            lappend names $name
        }
    }
    return $names
}

# Late arrivals of the register clock pins of clk at a corner, for each register feed and the partitions' pins
proc report_feeds {corner title} {
    global block
    set feeds {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set iterm [sta::sta_to_db_pin $pin]
        set feed [register_feed $iterm]
        dict lappend feeds [expr {$feed eq "" ? "(none)" : $feed}] [late_arrival $iterm clk $corner]
    }
    dict for {feed times} $feeds {
        puts [format "clocks %s: feed %s at %s (late), %d registers, %.1f to %.1f ps" $title $feed $corner \
            [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
}

# Register clock pins whose slew, the largest over the corners loaded, is over 'limit' ps. (A limit set on the clock
# paths by set_max_transition -clock_path did not show in report_check_types here.)
proc clock_slew_violators {limit} {
    set pins {}
    set worst 0.0
    dict for {clock registers} [::clock_arrival::latencies [::clock_arrival::macros]] {
        foreach pin [dict keys $registers] {
            set slew [get_property $pin slew_max]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $limit} {
                lappend pins [get_full_name $pin]
            }
        }
    }
    puts [format "clock slew: %d register clock pins over %.1f ps, the largest %.1f ps" [llength $pins] $limit $worst]
    return $pins
}

# Moves the buffer that drives clock pins over the slew limit to the centroid of its sinks, where its input net has
# no other sink, so that its longest wire shortens. A buffer that shares its input net stays and takes the next
# stronger buffer of its flavour (BUFx12f, then BUFx16f, then BUFx24): in the round of cc8b7e7, wire5051 (a BUFx6f
# 35 um from its ten sinks, on a net with other sinks) was left in place, and sign-off read 60.5 ps at TT against
# 60 ps on six of them (runs/armyworm_me_route7.rst). Returns the names of the buffers moved or resized; the caller
# legalises them.
proc move_clock_drivers {pins} {
    global block dbu
    set drivers {}
    foreach pin $pins {
        set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        dict set drivers [[$driver getInst] getName] $net
    }
    set moved {}
    dict for {name net} $drivers {
        set inst [$block findInst $name]
        set input [[$inst findITerm A] getNet]
        set master [[$inst getMaster] getName]
        if {![regexp {^BUFx(\d+)f?_ASAP7_75t_([A-Z]+)$} $master -> size flavour]} {
            puts "clock slew: $name ($master) left as it is (not a buffer)"
            continue
        }
        if {[llength [$input getITerms]] != 2} {
            set stronger ""
            foreach {bound next} {12 BUFx12f 16 BUFx16f 24 BUFx24} {
                if {$size < $bound} {
                    set stronger ${next}_ASAP7_75t_$flavour
                    break
                }
            }
            if {$stronger eq ""} {
                puts "clock slew: $name ($master) left as it is (shares its input net, no stronger buffer)"
                continue
            }
            replace_cell [get_cells $name] [lindex [get_lib_cells */$stronger] 0]
            lappend moved $name
            puts "clock slew: $name shares its input net and stays, $master replaced by $stronger"
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
        }
        set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        lassign [$inst getLocation] ox oy
        $inst setLocation $cx $cy
        lappend moved $name
        puts [format "clock slew: %s moved from (%.1f, %.1f) to the centroid of its %d sinks (%.1f, %.1f)" $name \
            [expr {$ox / double($dbu)}] [expr {$oy / double($dbu)}] [llength $xs] [expr {$cx / double($dbu)}] \
            [expr {$cy / double($dbu)}]]
    }
    return $moved
}
