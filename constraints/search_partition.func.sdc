# Search partition, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock, 1.188 GHz
create_clock -name clk -period 841.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan held off in sign-off. The flow leaves scan_en and test_mode free, so
# that the shift paths get their hold repair in the same run.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so their delays get twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Ports by interface
set fill_inputs [get_ports {fill_valid fill_desc fill_addr[*] fill_data[*]}]
set source_inputs [get_ports {src_valid src_data[*]}]
set result_outputs [get_ports {res_valid res_data[*]}]
set control_inputs [get_ports {rst_n test_mode}]

# Drivers and loads of the top's clock tree and spine registers
set driven [concat [get_ports clk] $fill_inputs $source_inputs [get_ports res_ready] $control_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# Fill port
set_input_delay {*}$outside -max 400 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 400 [get_ports fill_free]
set_output_delay {*}$outside -min 0 [get_ports fill_free]

# Source port
set_input_delay {*}$outside -max 400 $source_inputs
set_input_delay {*}$outside -min 0 $source_inputs
set_output_delay {*}$outside -max 400 [get_ports src_ready]
set_output_delay {*}$outside -min 0 [get_ports src_ready]

# Result port
set_input_delay {*}$outside -max 400 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 400 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Reset and test mode
set_input_delay {*}$outside -max 400 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
