# Armyworm-ME top views for chip integration: LEF, and the Liberty model of the one corner that this session loads
# (FLOW_CORNERS). With several corners loaded, every model would get the slow corner's clock-to-output.

set top_input final.odb
source flow/armyworm_me/load.tcl
set corner [lindex $corners 0]

# Extracted wires of the final stage. The kit has one set of extraction rules, so the typical model takes the slow
# corner's file.
set parasitics $::env(TOP_BUILD)/final.$corner.spef
if {$corner eq "TT"} {
    set parasitics $::env(TOP_BUILD)/final.SS.spef
}
if {![file exists $parasitics]} {
    error "$parasitics is missing"
}
# The final database is built from a DEF and has no hierarchy, so a '/' in a net or instance name is part of the
# name, while the extraction writes its file with '/' as the hierarchy divider. Read as it is, nets inside the units
# were not found (STA-1650) and kept no wires, and the views of the build of runs/armyworm_me_route10.rst were timed
# on a session that read setup +38.1 ps at SS where sign-off read -215.6 ps. A run-time copy names '|' as the divider,
# as sign-off's own extraction does, and is read with that divider. Nets whose names hold an escaped '/', such as the
# clock tree's clknet_0_u_axil_regs\/staged_clk[0], are still not found, with the escape or without it, and
# report_parasitic_annotation below gives the drivers left without wires (1,109 on that build).
set copy $::env(TOP_BUILD)/abstract_$corner.spef
set source [open $parasitics]
set target [open $copy w]
set divider 0
while {!$divider && [gets $source line] >= 0} {
    if {[regexp {^\*DIVIDER /\s*$} $line]} {
        set line "*DIVIDER |"
        set divider 1
    }
    puts $target $line
}
if {!$divider} {
    error "$parasitics has no '*DIVIDER /' line"
}
fcopy $source $target
close $source
close $target
sta::set_path_divider "|"
read_spef $copy
sta::set_path_divider /
report_parasitic_annotation

# The model would count the clock ports' driving cells into every arc, and integration drives the pins with its own
# trees, so clk and axil_clk are kept out of set_driving_cell while the constraints are read again.
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni {clk axil_clk}} {
            lappend ports $port
        }
    }
    ::sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_sdc constraints/armyworm_me.func.sdc
read_sdc constraints/armyworm_me.scan.sdc
set_propagated_clock [all_clocks]
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name armyworm_me_$corner -cell_name armyworm_me $::env(TOP_BUILD)/armyworm_me_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(TOP_BUILD)/armyworm_me.lef
}
