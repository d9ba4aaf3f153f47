# Armyworm-ME top: database, slow-corner views and constraints for the placement and routing scripts

foreach lib [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
}
read_liberty $::env(TOP_PARTITION_LIB)
read_db $::env(TOP_BUILD)/$top_input

read_sdc constraints/armyworm_me.func.sdc
read_sdc constraints/armyworm_me.scan.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# M8 and M9 carry the grid but have no resistance in the kit, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set_dont_use $::env(TOP_DONT_USE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
