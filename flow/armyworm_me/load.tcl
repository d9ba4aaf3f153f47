# Armyworm-ME top: database, timing views and constraints for the placement and routing scripts

# Corners from FLOW_CORNERS, the slow one alone by default. The partition's model of each corner lies beside the
# slow one that TOP_PARTITION_LIB names.
set corners SS
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}
set platform_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners {*}$corners
foreach corner $corners {
    foreach flavour {LVT RVT SLVT} {
        read_liberty -corner $corner $platform_libs/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform_libs/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform_libs/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform_libs/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform_libs/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    set partition_lib($corner) $::env(TOP_PARTITION_LIB)
    if {$corner ne "SS"} {
        if {![regsub {_SS\.lib$} $::env(TOP_PARTITION_LIB) _$corner.lib partition_lib($corner)]} {
            error "TOP_PARTITION_LIB does not name a slow model (*_SS.lib), so the $corner model can't be found"
        }
        if {![file exists $partition_lib($corner)]} {
            error "no partition model for corner $corner: $partition_lib($corner)"
        }
    }
    read_liberty -corner $corner $partition_lib($corner)
}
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
