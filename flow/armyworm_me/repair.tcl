# Armyworm-ME top: procedures that the routing stages (route_repair.tcl, route_global.tcl) and the ECO (eco.tcl)
# share. The caller has loaded the database and its corners (load.tcl).

source flow/common/finish.tcl

# Constraints of a stage after the clock tree: the port budgets against the built tree, with the clock stage's estimate
# of clock wires (M5) in place while the constraints pick their reference registers. The clocks are propagated before
# that estimate: with the ideal clocks of the first reading (load.tcl), the clock nets took the signal wires' estimate,
# the clk registers of the clock-tree database read 423.0 to 620.5 ps at SS against 696.6 to 761.4 ps, and the port
# budgets that the constraints then referred to those arrivals left hold at -95.6 ps against -3.4 ps (both in one
# session on that database).
proc read_built_tree_constraints {} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc constraints/armyworm_me.func.sdc
    read_sdc constraints/armyworm_me.scan.sdc
    set_propagated_clock [all_clocks]
}

# Worst setup and hold slack and their totals at each corner loaded, and the count of slew and capacitance misses
proc report_top_timing {title} {
    global corners
    puts "timing $title"
    foreach corner $corners {
        puts [format "timing %s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    puts "timing $title: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}

# Each cell's master, by name, before a repair
proc master_names {} {
    global block
    set names {}
    foreach inst [$block getInsts] {
        dict set names [$inst getName] [[$inst getMaster] getName]
    }
    return $names
}

# Legalise only what a repair added or resized: every other placed cell is LOCKED while the placer runs and PLACED
# again after it. In the partition, a legalisation that could move every cell let the incremental global route take
# moved cells' nets onto other layers after repair had judged them, and hold at FF went from +10 ps to -11 ps on one
# port net (flow/search_partition/repair.tcl).
proc legalize_new {before} {
    global block
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    puts "legalisation: [llength $held] cells held, [expr {[llength [$block getInsts]] - [llength $held]}] others (new,\
        resized, or not PLACED, such as fixed and firm cells)"
}

# Spread of the top's own register clock arrivals (midway between early and late, in ps) for each clock and corner,
# the partitions left out. The routed top of runs/armyworm_me_route4.rst spread its clk registers over 124.4 ps
# against 65 ps at the clock tree, which the skew through the hierarchy (at most 100 ps) can't absorb.
proc report_register_clocks {title} {
    set registers [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {clock pins} $registers {
        set times {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend times $corner [sta::time_sta_ui $time]
            }
        }
        dict for {corner values} $times {
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts [format "clocks %s: %s at %s, %d registers, %.1f to %.1f ps, spread %.1f ps, mean %.1f ps" $title \
                $clock $corner [llength $values] $low $high [expr {$high - $low}] \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        }
    }
}
