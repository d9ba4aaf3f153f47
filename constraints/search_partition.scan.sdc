# Search partition, scan ports once the chains are stitched (ps, fF)
# Read after the mode's own file, which defines clk and the load.

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $scan_inputs

set outside [at_mean_arrival clk]

# Chains on clk
set_input_delay {*}$outside -max 400 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]


# scan_en changes only between shift and capture edges, which come at the
# 10 ns shift clock, so the flow gives its paths eleven core cycles (9.26 ns).
# Sign-off times scan_en at the shift period in shift mode and needs no such
# exception.
# search_partition_tb.scan_enable_static fails on any scan_en edge in a
# functional run, and scan_shift_tb.scan_enable_setup on a change less than
# eleven core periods before a shift edge.
if {![info exists ::SIGNOFF_MODE]} {
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  set_multicycle_path -hold 10 -from [get_ports scan_en]
}
