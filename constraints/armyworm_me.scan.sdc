# Armyworm-ME top, scan ports (ps, fF)
# Read after the mode's own file, which defines the clocks and the loads.

# Chains 0 to 33 shift on clk, chain 34 on axil_clk
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_chain_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
}
set register_chain_input [get_ports {scan_in[34]}]
set register_chain_output [get_ports {scan_out[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $core_chain_inputs $register_chain_input]

# The specification gives the scan ports no budget. They take the source pixels' 300 ps, since they share the south
# edge, and the functional SDC gives their paths the shift period. scan_en takes the same budget.
set core [at_mean_arrival clk]
set registers [at_mean_arrival axil_clk]

# Core chains
set_input_delay {*}$core -max 300 $core_chain_inputs
set_input_delay {*}$core -min 0 $core_chain_inputs
set_output_delay {*}$core -max 300 $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs

# Scan enable, timed in shift mode and by the flow
set_input_delay {*}$core -max 300 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Register chain
set_input_delay {*}$registers -max 300 $register_chain_input
set_input_delay {*}$registers -min 0 $register_chain_input
set_output_delay {*}$registers -max 300 $register_chain_output
set_output_delay {*}$registers -min 0 $register_chain_output
