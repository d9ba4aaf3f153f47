# Armyworm-ME top ECO on the routed database, with extracted wires. The build of runs/armyworm_me_route4.rst, which
# had no repair after the clock tree, missed setup by 175.6 ps at SS (a dispatcher gate driving 60.6 fF), slew on
# 1,347 pins (the fill chain's wires between rows), and hold by 65.0 ps at FF (clk to axil_clk), all on wires that the
# stages before routing had only estimated. The routing stage now repairs at the global route's parasitics
# (route_repair.tcl); this round repairs what the extracted wires still show and routes what changed.
#
# The round: extraction read over a placement estimate (for the nets that the repairs change), the clock changes of
# clock_eco.tcl (register feeds balanced on the extracted wires, clock buffers moved for slew), repair of slew and
# capacitance, setup and hold, the new and resized cells legalised with every other cell locked, a global route of
# the touched nets alone, and their wires destroyed. The extraction comes from a session before (eco_extract.tcl), and
# a session after (eco_route.py) routes the touched nets in detail with every other net's routed wires kept as they
# are.

set ::env(FLOW_CORNERS) {SS FF}
set top_input route.odb
source flow/armyworm_me/load.tcl
source flow/armyworm_me/repair.tcl
source flow/armyworm_me/clock_eco.tcl

# Parasitics of the nets that the repairs change. The extracted wires are read over an estimate of every net from
# placement, so that a net that a repair splits or whose cell it resizes gets the estimate again, and every other net
# keeps its extracted wires. Without the estimate the changed nets had no parasitics at all (EST-0027): the round of
# runs/armyworm_me_route5.rst judged its repairs on bare pins and read -3.8 ps at SS, and the extracted wires then
# gave -99.8 ps on the same path. The estimate's wire resistance and capacitance are those of the kit's signal
# wire times 1.3: on 615 nets of the routed partition over 15 um long, the extracted wire capacitance was 1.09 times
# the estimate at the median and 1.31 times it at the 90th percentile (route.odb against its extraction, eco_in.spef).
set wire_factor 1.3
set_wire_rc -signal -resistance [expr {3.23151E-02 * $wire_factor}] -capacitance [expr {1.73323E-01 * $wire_factor}]
estimate_parasitics -placement
# The routed database's extraction, from a session of its own (eco_extract.tcl): extracting here would drop the
# router's patches from every kept net's wire in the database that this round writes
foreach corner $corners {
    read_spef -corner $corner $::env(TOP_BUILD)/eco_in.$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/armyworm_me.func.sdc
read_sdc constraints/armyworm_me.scan.sdc
set_propagated_clock [all_clocks]

report_top_timing "extracted, before the ECO"
report_register_clocks "extracted, before the ECO"
report_port_registers clk SS "extracted, before the ECO"
report_check_types -max_slew -max_capacitance -violators -scenes SS > $::env(TOP_BUILD)/eco_electrical_before.rpt

# Each cell's master and place, and each net's pins, before the changes
set before [master_names]
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_connections {} {
    global block
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach port [$net getBTerms] {
            lappend pins port/[$port getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}
set connections [net_connections]
set wired {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set wired [$net getName] 1
    }
}

# Clocks first (clock_eco.tcl), since the repairs below time the data paths against them: each register feed padded
# or unpadded by whole stages so that the late arrivals of the top's registers and the partitions' span as little as
# the stages allow, within the partitions' span where they can (the budget of doc/plan.rst, clock skew budget), with
# the port budgets read again against the new mean, and the buffers behind clock pins over 55 ps moved to their
# sinks. Sign-off's slew limit of 60 ps holds at TT; the session has SS and FF, whose larger slew (SS) is held to
# 55 ps here: on the routed database of runs/armyworm_me_route5.rst 43 register clock pins read over 55 ps at SS,
# the largest 68.9 ps, behind two buffers that can move.
report_feeds SS "extracted, before the ECO"
balance_register_feeds SS $::env(TOP_PARTITION_LIB) 3 $::env(TOP_BUILD)/eco_in
read_sdc constraints/armyworm_me.func.sdc
read_sdc constraints/armyworm_me.scan.sdc
set_propagated_clock [all_clocks]
set moved [move_clock_drivers [clock_slew_violators 55]]
foreach name $moved {
    dict unset before $name
}
# These changes edit nets in the database directly, which the parasitics estimator does not follow: on the first run
# of this round repair_design stopped at once with EST-0104 (inconsistent parasitics state). Every net is estimated
# again and the extraction read over the estimate once more. A clock net whose pins changed keeps its extracted wire
# (a padding stage stands at the pin that it serves, so the wire's length hardly changes), and the new nets take the
# estimate.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $::env(TOP_BUILD)/eco_in.$corner.spef
}
report_top_timing "after the clock changes"
report_register_clocks "after the clock changes"
report_feeds SS "after the clock changes"
report_port_registers clk SS "after the clock changes"

# The settings of the top's other global routes (fastroute.tcl). No incremental global route is opened: with the
# estimate above in place, repair_timing stopped in its first pass with GRT-0703 (no segment of the routing at a
# pin's position) under an open incremental route. The changed nets are routed alone after the repairs, below.
source flow/armyworm_me/fastroute.tcl
top_route_settings
repair_design -slew_margin 10 -cap_margin 10
# No buffer removal: on the extracted top of 4cef193 it took out 33 buffers on the long spine wires and left setup
# at -224.9 ps at SS from -152.8 ps (-136.7 ps without it, on the same database)
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal
# Delay cells for hold, as at the clock tree (cts.tcl)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10

# Hold that repair_timing leaves (RSZ-0064). On the extracted top of this stage's first run it stopped at -53.7 ps at
# FF on src_sof into the source pin register, whose setup slack at SS was +276 ps: the input buffer there also feeds
# port registers with 41 ps of setup slack. Each endpoint still short of hold gets a delay cell of its own, the
# smallest first, one more a round, in front of a data pin of its worst hold path: the endpoint itself, or else the
# pins before it back to the start, and keeps it only while the setup slack at SS through that pin stays 10 ps or more
# (or, where it had less, loses nothing). In the round of cc8b7e7 the cell could only stand at the endpoint, whose
# other paths had no setup slack to give, so five endpoints stayed short (-9.9 ps at FF on this timer), and sign-off
# read -14.1 ps at FF on src_sof into u_dispatcher/port_beat[1], where the pins on the path from src_sof had setup
# slack to spare (runs/armyworm_me_route7.rst). An endpoint counts as short below 5 ps: this timer's placement
# estimate (x 1.3) makes the new wires slower than extraction does, which flatters hold.
set hold_target 5.0
# Paths from the input ports count as short below a larger target. An input's delay is given against the register
# nearest the mean clock arrival (at_mean_arrival in the functional constraints), and each timing session chooses
# that register again: sign-off at one corner on its own extraction, this session at both corners with the new
# wires estimated. Registers equally near the mean differ in early arrival, so the choice moves a port's hold slack:
# m_axi_arready into u_fetch/ar_fired read +10.2 ps at SS here and -18.3 ps at sign-off on the layout of 5b042d3
# (runs/armyworm_me_route9.rst). The margin covers that difference.
set port_hold_target [expr {$hold_target + 30.0}]
proc worst_at {pin side {through 0}} {
    set scenes [expr {$side eq "max" ? "SS" : $::corners}]
    set worst 1e9
    foreach scene $scenes {
        if {$through} {
            set paths [find_timing_paths -through $pin -path_delay $side -scenes $scene -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $pin -path_delay $side -scenes $scene -group_path_count 1]
        }
        foreach path $paths {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}
# Data input pins of the worst hold path into pin, from the endpoint back to the start
proc hold_path_inputs {pin} {
    # A path is read out before the next search: find_timing_paths frees the paths of the search before it.
    set inputs {}
    set worst_slack 1e9
    foreach scene $::corners {
        foreach path [find_timing_paths -to $pin -path_delay min -scenes $scene -group_path_count 1] {
            if {[get_property $path slack] >= $worst_slack} {
                continue
            }
            set worst_slack [get_property $path slack]
            # The first point is the path's start (a register's clock pin or a port), never a place for a delay cell
            set inputs {}
            foreach point [lrange [get_property $path points] 1 end] {
                set point_pin [get_property $point pin]
                if {[get_property $point_pin direction] eq "input"} {
                    set inputs [linsert $inputs 0 $point_pin]
                }
            }
        }
    }
    if {![llength $inputs]} {
        return [list $pin]
    }
    return $inputs
}
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set mended 0
set tried 0
for {set round 0} {$round < 8} {incr round} {
    # The endpoints are read out first: each search frees the paths of the one before.
    set ends {}
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 500 -endpoint_path_count 1 \
                -slack_max $hold_target] {
            dict set ends [get_full_name [get_property $path endpoint]] 1
        }
        foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -scenes $corner \
                -group_path_count 500 -endpoint_path_count 1 -slack_max $port_hold_target] {
            dict set ends [get_full_name [get_property $path endpoint]] 1
        }
    }
    if {![dict size $ends]} {
        break
    }
    set added 0
    foreach name [dict keys $ends] {
        set end_pin [get_pins -quiet $name]
        if {![llength $end_pin] || [get_property $end_pin direction] ne "input"} {
            continue
        }
        set inserted 0
        foreach pin [hold_path_inputs $end_pin] {
            set at_end [expr {[get_full_name $pin] eq $name}]
            set setup [worst_at $pin max [expr {!$at_end}]]
            foreach cell $delay_cells {
                set buffer eco_hold_${tried}_
                insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -net [get_nets -of_objects $pin] \
                    -load_pins $pin -buffer_name $buffer -net_name eco_hold_net_$tried
                incr tried
                # insert_buffer appends a number to the name that it is given, and the module's path inside a
                # module, so the new cell is found as the pin's driver. remove_buffers with an empty or unmatched
                # argument would strip every buffer in the design.
                set delay [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
                if {![regexp "(^|/)${buffer}\\d*\$" [$delay getName]]} {
                    error "insert_buffer left no $cell in front of [get_full_name $pin] (its driver is [$delay getName])"
                }
                if {[worst_at $pin max [expr {!$at_end}]] >= min(10.0, $setup)} {
                    incr mended
                    incr added
                    set inserted 1
                    if {!$at_end} {
                        puts "hold: $cell in front of [get_full_name $pin] on the path into $name"
                    }
                    break
                }
                remove_buffers [get_cells [$delay getName]]
            }
            if {$inserted} {
                break
            }
        }
    }
    puts "hold round $round: [dict size $ends] endpoints under $hold_target ps (under $port_hold_target ps from the input ports), $added delay cells added"
    if {!$added} {
        break
    }
}
puts "hold: $mended delay cells on data paths"
report_top_timing "after the repairs"
report_check_types -max_slew -max_capacitance -violators -scenes SS > $::env(TOP_BUILD)/eco_electrical_after.rpt

# Only new and resized cells move
legalize_new $before
check_placement -verbose

# The nets that the changes touched: every net whose pins differ from before (a new net, a pin moved to another
# net by a buffer that was added or removed, or inputs swapped by the timing repair), and every net on a pin of a
# new, resized or moved cell. Only these lose their wires; every other net keeps its routed wires as they are.
# An earlier version counted only the nets on pins of new, resized or moved cells (1,261 nets on the routed database
# of runs/armyworm_me_route5.rst): the detailed router then read 6,176 of the kept nets as broken and stopped with a
# segmentation fault, and the round destroyed every wire instead. That count left out the nets whose pins had
# changed without their cells changing: repair_timing swaps inputs of unchanged gates and removes buffers, which
# joins the buffer's two nets, and the clock step rewires register feeds; such a kept net's wire then ends at pins
# that are no longer on it, or misses pins that are. Counted here as "rewired".
set touched {}
set counts {new 0 rewired 0 unwired 0 moved 0}
set after [net_connections]
dict for {name pins} $after {
    if {![dict exists $connections $name]} {
        dict set touched $name new
        dict incr counts new
        continue
    }
    if {[dict get $connections $name] ne $pins} {
        dict set touched $name rewired
        dict incr counts rewired
        continue
    }
    # A delay cell tried and removed again by the hold loop leaves its net with the same pins and no wire.
    if {[dict exists $wired $name] && [[$block findNet $name] getWire] eq "NULL"} {
        dict set touched $name unwired
        dict incr counts unwired
        continue
    }
    foreach pin $pins {
        set inst [file dirname $pin]
        if {$inst eq "port"} {
            continue
        }
        set cell [$block findInst $inst]
        if {![dict exists $placed $inst]
                || [dict get $placed $inst] ne [list [[$cell getMaster] getName] {*}[$cell getLocation]]} {
            dict set touched $name moved
            dict incr counts moved
            break
        }
    }
}
puts "ECO: nets touched: [dict get $counts new] new, [dict get $counts rewired] rewired, [dict get $counts unwired]\
    without their wire, [dict get $counts moved] on a new, resized or moved cell"

# The touched nets get guides of their own from a global route in which every other net is held special, so that
# FastRoute skips it and its guides stay in the database, as in the trunk-first route (fastroute.tcl). The held
# nets' tracks are not counted there, so the touched nets take their shortest routes, as the placement estimate of
# the repairs assumed, and the detailed router resolves what they meet.
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        $net setSpecial
        lappend held $net
    }
}
global_route -allow_congestion
foreach net $held {
    $net clearSpecial
}
set missing 0
dict for {name kind} $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
        incr missing
    }
}
if {$missing} {
    error "$missing touched nets have no global route guides"
}

set destroyed 0
dict for {name kind} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO: [dict size $touched] nets touched and routed globally, [llength $held] held with their wires, wires of\
    $destroyed nets destroyed"
global_connect

# The patched layout for the detailed route of the touched nets (eco_route.py): the database, a DEF of it, the
# touched nets' names and the guides. No timing here: the touched nets have no wires yet. Sign-off and the flat
# timing check read the final stage's extraction.
write_db $::env(TOP_BUILD)/eco_pre_route.odb
write_def $::env(TOP_BUILD)/eco_pre_route.def
write_guides $::env(TOP_BUILD)/eco_pre_route.guide
set file [open $::env(TOP_BUILD)/eco_touched.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
# New, resized and moved cells, whose area the ECO route clears of kept wires on M1 to M3
set file [open $::env(TOP_BUILD)/eco_changed_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        set box [$inst getBBox]
        puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $file
# Nets that the repairs took out (a removed buffer joins its two nets), which the ECO route's comparison of the kept
# wires with the routed database leaves out
set file [open $::env(TOP_BUILD)/eco_removed.txt w]
puts $file [join [lsort [lmap name [dict keys $connections] {expr {[dict exists $after $name] ? [continue] : $name}}]] "\n"]
close $file
