# Armyworm-ME top placement of its own cells

set top_input scan.odb
source flow/armyworm_me/load.tcl

# Port buffers
buffer_ports

# Source pin stage
# The pin registers and the port's frame counters see src_valid and src_sof 300 ps into the cycle, so they stand in
# the south margin under the source pins, held there through global placement. Left free, the placer pulls them up
# the spine towards the queue, and the input paths miss by 40 ps.
set source_pins {}
foreach port [$block getBTerms] {
    if {[string match src_* [$port getName]]} {
        lappend source_pins [$port getBBox]
    }
}
set pins_left [tcl::mathfunc::min {*}[lmap box $source_pins {$box xMin}]]
set pins_right [tcl::mathfunc::max {*}[lmap box $source_pins {$box xMax}]]
set pin_stage {}
foreach inst [$block getInsts] {
    if {[regexp {^u_dispatcher/(pin|port)_} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend pin_stage $inst
    }
}
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set x $pins_left
set y [expr {[[$block getCoreArea] yMin] + $row_height}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pin_stage] {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + [$site getWidth]}]
    if {$x > $pins_right} {
        set x $pins_left
        set y [expr {$y + $row_height}]
    }
}
puts "[llength $pin_stage] source pin stage registers held between x [expr {$pins_left / double($dbu)}] and [expr {$pins_right / double($dbu)}] um"

global_placement -density 0.6 -pad_left 1 -pad_right 1
foreach inst $pin_stage {
    $inst setPlacementStatus PLACED
}

# One tie cell for each constant input, beside it. A single tie cell drove 194 pins along the spine.
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

estimate_parasitics -placement

# Long spine and edge nets, then setup with ideal clocks
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end

write_db $::env(TOP_BUILD)/placed.odb
