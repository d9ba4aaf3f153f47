# Armyworm-ME top ECO clean-up, second session: the nets that eco_clean_nets.py lists lose their wires and get guides
# of their own from a global route in which every other net is held, as in the ECO round (eco.tcl). It writes the
# files that the ECO route (eco_route.py) reads into build/armyworm_me/eco_clean, with route.odb there standing for
# the database whose kept wires it compares, the ECO round's eco.odb. No cell changes.

set ::env(FLOW_CORNERS) SS
set top_input eco.odb
source flow/armyworm_me/load.tcl
source flow/armyworm_me/fastroute.tcl
top_route_settings

set out $::env(TOP_BUILD)/eco_clean
set file [open $out/nets.txt]
set names [split [string trim [read $file]] "\n"]
close $file
if {![llength $names]} {
    error "no nets to route again in $out/nets.txt"
}

set freed {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of $out/nets.txt is not in eco.odb"
    }
    dict set freed $name 1
}
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $freed [$net getName]]} {
        $net setSpecial
        lappend held $net
    }
}
foreach name [dict keys $freed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -allow_congestion
foreach net $held {
    $net clearSpecial
}
set missing 0
foreach name [dict keys $freed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
        incr missing
    }
}
if {$missing} {
    error "$missing nets to route again have no global route guides"
}
puts "ECO clean-up: [dict size $freed] nets unrouted and routed globally, [llength $held] held with their wires"
global_connect

write_db $out/eco_pre_route.odb
write_def $out/eco_pre_route.def
write_guides $out/eco_pre_route.guide
set file [open $out/eco_touched.txt w]
puts $file [join [lsort [dict keys $freed]] "\n"]
close $file
# No cell moved and no net was removed
close [open $out/eco_changed_cells.txt w]
close [open $out/eco_removed.txt w]
file delete $out/route.odb
file link -symbolic $out/route.odb ../eco.odb
