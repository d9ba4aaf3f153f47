# Armyworm-ME top, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Both clocks shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
# Same waveform origin as clk, as in functional mode, so the two are timed together.
create_clock -name axil_clk -period 10000 [get_ports axil_clk]

set_clock_uncertainty -setup 25 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# Test mode, with every clock gate open and both reset synchronizers bypassed. scan_en stays free, so that the
# shift and capture paths and the scan_en network itself are timed.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The partitions come with slow, typical and fast models and the SRAMs sit inside them, so no instance of the top
# has only a typical view and none takes the 10% derate.

# Ports by interface
set core_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast
    src_valid src_data[*] src_sof res_ready}]
set core_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_rready src_ready
    res_valid res_data[*]}]
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set reset_inputs [get_ports {rst_n axil_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat [get_ports {clk axil_clk}] $core_inputs $register_inputs \
    $reset_inputs [get_ports scan_en]]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set registers [at_mean_arrival axil_clk]

# Functional ports, which still move while the chains shift
set_input_delay {*}$core -max 380 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 380 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$registers -max 840 $register_inputs
set_input_delay {*}$registers -min 0 $register_inputs
set_output_delay {*}$registers -max 840 $register_outputs
set_output_delay {*}$registers -min 0 $register_outputs

# Resets
# In test mode each reset pin drives its domain directly through the bypassed synchronizer, bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from $reset_inputs
# Reset is held steady while the chains shift, so the pins carry no hold requirement.
set_false_path -hold -from $reset_inputs
