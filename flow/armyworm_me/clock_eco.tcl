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

# Partition insertion delay at a corner, midway between the rising min_clock_tree_path and max_clock_tree_path of the
# clock pin in the partition's model (as the clock-tree stage reads it, cts.tcl)
proc partition_insertion {lib} {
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
    return [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2.0}]
}

# Midway arrival in ps of a clock's rising edge at a database pin at a corner
proc pin_arrival {iterm clock corner} {
    set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
        -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock $corner]} {
        error "$clock does not reach [get_full_name $pin] at $corner"
    }
    return [sta::time_sta_ui [dict get $times $clock $corner]]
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

# Pads or unpads each register feed of clk by whole stages so that its registers' mean arrival at the corner comes
# nearest the partitions' (the mean arrival of their clock pins plus their insertion delay), as the clock-tree stage
# does on placement's estimate, here on the extracted wires. axil_clk's feed takes the stages of clk's corner feed,
# which holds the clk side of the crossing registers, so that the crossings keep the balance they were routed with.
# Returns the names of the nets whose pins changed.
proc balance_register_feeds {corner partition_lib max_stages} {
    global block
    set below {}
    dict for {iterm arrival} [register_arrivals clk $corner] {
        set feed [register_feed $iterm]
        if {$feed ne ""} {
            dict lappend below $feed $arrival
        }
    }
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "search_partition"} {
            lappend pins [pin_arrival [$inst findITerm clk] clk $corner]
        }
    }
    set pin_mean [expr {[tcl::mathop::+ {*}$pins] / double([llength $pins])}]
    set internal [partition_insertion $partition_lib]
    set target [expr {$pin_mean + $internal}]

    # The delay of one padding stage: the clock-tree stage's pad ahead of the corner feed
    set feed_pin [[$block findInst clk_registers] findITerm A]
    set probe [[[$feed_pin getNet] getFirstOutput] getInst]
    if {![string match clock_pad_* [$probe getName]]} {
        error "no padding stage ahead of clk_registers to measure"
    }
    set pad_delay [expr {[pin_arrival [$probe findITerm Y] clk $corner] - [pin_arrival [$probe findITerm A] clk $corner]}]
    puts [format "feeds at %s: partition clock pins %.1f ps, insertion delay %.1f ps, target %.1f ps, pad stage %.1f ps" \
        $corner $pin_mean $internal $target $pad_delay]

    set changed {}
    set corner_stages 0
    foreach feed [lsort [dict keys $below]] {
        set times [dict get $below $feed]
        set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        set stages [expr {max(-$max_stages, min($max_stages, round(($target - $mean) / $pad_delay)))}]
        set pin [[$block findInst $feed] findITerm A]
        set done 0
        for {set stage 0} {$stage < abs($stages)} {incr stage} {
            if {$stages > 0} {
                set nets [add_pad $pin]
            } else {
                set nets [take_pad $pin]
                if {![llength $nets]} {
                    set nets [take_pad_after [$block findInst $feed]]
                }
            }
            if {![llength $nets]} {
                break
            }
            lappend changed {*}[lmap net $nets {$net getName}]
            incr done [expr {$stages > 0 ? 1 : -1}]
        }
        if {$feed eq "clk_registers"} {
            set corner_stages $done
        }
        puts [format "feed %s: %d registers, mean %.1f ps, %.1f ps to the target, %+d stages" $feed [llength $times] \
            $mean [expr {$target - $mean}] $done]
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
    # A net that a later removal took out is gone
    set names {}
    foreach name [lsort -unique $changed] {
        if {[$block findNet $name] ne "NULL"} {
            lappend names $name
        }
    }
    return $names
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
# no other sink, so that its longest wire shortens. Returns the names of the buffers moved; the caller legalises them.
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
        if {![regexp {^BUFx} [[$inst getMaster] getName]] || [llength [$input getITerms]] != 2} {
            puts "clock slew: $name left in place (not a buffer alone on its input net)"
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
