# Armyworm-ME top ECO on the routed database, with extracted wires. Written, not yet run: the build of
# runs/armyworm_me_route4.rst missed setup by 175.6 ps at SS (a dispatcher gate driving 60.6 fF), slew on 1,347 pins
# (the fill chain's wires between rows), and hold by 65.0 ps at FF (clk to axil_clk), all on wires that the stages
# before routing had only estimated. This round repairs them on the extracted wires and routes what changed.
#
# The round: extraction, the incremental global route opened, repair of slew and capacitance, setup and hold, the
# new and resized cells legalised with every other cell locked, the wires of each touched net destroyed, the
# incremental global route closed, and the detailed router over the result.

set ::env(FLOW_CORNERS) {SS FF}
set top_input route.odb
source flow/armyworm_me/load.tcl
source flow/common/finish.tcl

extract_and_read $::env(TOP_BUILD)/eco_in
set ::clock_tree_built 1
read_sdc constraints/armyworm_me.func.sdc
read_sdc constraints/armyworm_me.scan.sdc
set_propagated_clock [all_clocks]

proc report_eco_timing {title} {
    global corners
    puts "timing $title"
    foreach corner $corners {
        puts [format "%s setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    report_check_types -max_slew -max_capacitance -violators
}
report_eco_timing "extracted, before the ECO"

# Each cell's master and place before the repairs
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_last_gasp
# Delay cells for hold, as at the clock tree (cts.tcl)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10

# Only new and resized cells move: the others are locked while the placer legalises
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on every pin of a new, resized or moved cell lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

detailed_route \
    -output_drc $::env(TOP_BUILD)/eco_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter $::env(TOP_DROUTE_PASSES) \
    -verbose 1

write_db $::env(TOP_BUILD)/eco.odb
check_supplies
report_open_nets
