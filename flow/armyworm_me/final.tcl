# Armyworm-ME top final stage, first session: fill, then a DEF of the filled layout. A second session builds the final
# database from that DEF with the partition's current LEF (final_db.tcl), and a third writes the netlist, the GDS
# with the partitions merged in and the parasitics (final_out.tcl).

set top_input eco_clean/eco.odb
source flow/armyworm_me/load.tcl
source flow/common/finish.tcl

# Routing databases made while the global route copied each partition's M6 obstruction to the top (before that was
# dropped from fastroute.tcl) carry those copies; they go, since the master keeps its own.
set m6 [[ord::get_db_tech] findLayer M6]
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6} {
        continue
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "search_partition"} {
            continue
        }
        set outline [$inst getBBox]
        if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] && [$box yMin] >= [$outline yMin] \
                && [$box yMax] <= [$outline yMax]} {
            odb::dbObstruction_destroy $obstruction
            incr removed
            break
        }
    }
}
puts "top-level M6 obstructions over the partitions removed: $removed"

fill_rows {L R SL}
write_def $::env(TOP_BUILD)/final_fill.def
