# Search partition, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode, with every clock gate open. scan_en stays free, so that the
# shift and capture paths and the scan_en network itself are timed.
set_case_analysis 1 [get_ports test_mode]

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
set data_inputs [concat $fill_inputs $source_inputs [get_ports {res_ready rst_n}]]

# Drivers and loads of the top's clock tree and spine registers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat [get_ports clk] $data_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# Functional ports, which still move while the chains shift
set_input_delay {*}$outside -max 400 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 400 [get_ports {fill_free src_ready}]
set_output_delay {*}$outside -min 0 [get_ports {fill_free src_ready}]
set_output_delay {*}$outside -max 400 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
