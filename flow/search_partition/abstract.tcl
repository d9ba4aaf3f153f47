# Search partition abstract for the top: LEF, and the Liberty model of the
# one corner that this session loads (FLOW_CORNERS). With several corners
# loaded, every model would get the slow corner's clock-to-output.

source flow/common/libraries.tcl

# Latest database of the partition
foreach stage {final route cts place} {
  if {[file exists build/search_partition/$stage.odb]} {
    break
  }
}
read_db build/search_partition/$stage.odb
source flow/common/cells.tcl
read_sdc constraints/search_partition.func.sdc
read_sdc constraints/search_partition.scan.sdc

# The model would count the clock port's driver into every arc, and the top
# drives the pin with its own tree
set_drive 0 [get_ports clk]

set corner [lindex $corners 0]
set parasitics build/search_partition/$stage.$corner.spef
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name search_partition_$corner -cell_name search_partition build/search_partition/search_partition_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers build/search_partition/search_partition.lef
}
