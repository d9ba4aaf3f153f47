# Armyworm-ME top final stage, second session: the final database from the filled DEF (final.tcl), with the kit's
# LEFs and the partition's LEF that TOP_PARTITION_LEF names. A database keeps the partition master that it was placed
# with, and a routed partition's abstract can differ from that one in its obstructions' extent (0.1 um, as the
# occupied area moves); sign-off holds the master to the LEF that it reads. Masters in a database can't be edited,
# hence the new database. The DEF keeps the router's wires, vias and patches.

set platform_lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform_lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TOP_PARTITION_LEF)
read_def $::env(TOP_BUILD)/final_fill.def

# Every instance has its master, and the partitions are all there
set block [ord::get_db_block]
set partitions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "search_partition"} {
        incr partitions
    }
}
if {$partitions != 8} {
    error "the final database has $partitions partition instances, not 8"
}
puts "final database: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, partition master from $::env(TOP_PARTITION_LEF)"
write_db $::env(TOP_BUILD)/final.odb
