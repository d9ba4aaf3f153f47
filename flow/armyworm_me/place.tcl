# Armyworm-ME top placement of its own cells

set top_input scan.odb
source flow/armyworm_me/load.tcl

# Port buffers, then global placement
buffer_ports
global_placement -density 0.6 -pad_left 1 -pad_right 1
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
