# Armyworm-ME top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock, 1.188 GHz
create_clock -name clk -period 841.7 [get_ports clk]

# Register clock, 594 MHz
# axil_clk is divided from clk outside the block, so its rising edges fall on every other rising edge of clk. It is
# declared on its own port with the same waveform origin as clk and no clock group, so the register crossings are
# timed as synchronous paths. A generated clock would need a path from clk to the axil_clk port, and the block has none.
create_clock -name axil_clk -period 1683.4 -waveform {0 841.7} [get_ports axil_clk]

set_clock_uncertainty -setup 25 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# Test controls
# Sign-off holds scan_en and test_mode low, as in operation, and times scan_en in shift mode. The flow leaves both
# free, so that the shift paths through the scan muxes and the scan_en network get their repair in the same run.
if {[info exists ::SIGNOFF_MODE]} {
    # The top bench asserts both low at every clk edge (top_scan_monitor.test_controls_low).
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # test_mode is static while the clocks run, so the flow gives paths that start at it no cycle to meet.
    # The top bench fails on any edge of it after reset (top_scan_monitor.test_controls_static).
    set_false_path -from [get_ports test_mode]
    # scan_en changes only between shift and capture edges of the 10 ns shift clock, so its paths get five periods
    # of their capture clock here, 4.2 ns on clk and 8.4 ns on axil_clk, with hold kept at the launching edge.
    # The top bench fails on any scan_en edge after reset (top_scan_monitor.test_controls_static), and the top's
    # shift simulation on any scan_en change less than five core periods before a clock edge.
    set_multicycle_path -setup 5 -from [get_ports scan_en]
    # Hold counted in capture periods too, since scan_en's delay is given on clk and some of its registers are on
    # axil_clk. Counted in launch periods, the hold check of an axil_clk register stayed 3.4 ns after the launch.
    set_multicycle_path -hold -end 4 -from [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The partitions come with slow, typical and fast models and the SRAMs sit inside them, so no instance of the top
# has only a typical view and none takes the 10% derate.

# Ports by interface
set fetch_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
set fetch_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_rready}]
set source_inputs [get_ports {src_valid src_data[*] src_sof}]
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set reset_inputs [get_ports {rst_n axil_rst_n}]

# Drivers and loads
set driven [concat [get_ports {clk axil_clk}] $fetch_inputs $source_inputs [get_ports res_ready] $register_inputs \
    $reset_inputs [get_ports {scan_en test_mode}]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set registers [at_mean_arrival axil_clk]

# Fetch port
set_input_delay {*}$core -max 380 $fetch_inputs
set_input_delay {*}$core -min 0 $fetch_inputs
set_output_delay {*}$core -max 380 $fetch_outputs
set_output_delay {*}$core -min 0 $fetch_outputs

# Source pixels
set_input_delay {*}$core -max 300 $source_inputs
set_input_delay {*}$core -min 0 $source_inputs
set_output_delay {*}$core -max 300 [get_ports src_ready]
set_output_delay {*}$core -min 0 [get_ports src_ready]

# Results
set_input_delay {*}$core -max 335 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 335 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# AXI4-Lite and interrupt
set_input_delay {*}$registers -max 840 $register_inputs
set_input_delay {*}$registers -min 0 $register_inputs
set_output_delay {*}$registers -max 840 $register_outputs
set_output_delay {*}$registers -min 0 $register_outputs

# Scan ports in functional timing
# Data moves between the scan ports and the chains only while shifting at 100 MHz. The partition's Liberty model
# times its scan pins whatever scan_en is, so these paths get five periods of their capture clock here, 4.2 ns on
# clk and 8.4 ns on axil_clk, both within the 10 ns shift period, with hold kept at the launching edge.
# In functional runs top_scan_monitor.scan_in_static fails on any scan_in edge while scan_en is low. While
# shifting, scan_shift_tb.scan_in_setup and scan_shift_tb.scan_out_strobe hold scan_in steady for those five
# periods before each shift edge and read scan_out no earlier than five periods after it.
set scan_ports [get_ports {scan_in[*] scan_out[*]}]
set_multicycle_path -setup 5 -through $scan_ports
# Hold at the launching edge
set_multicycle_path -hold 4 -through $scan_ports

# Resets
# rst_n asserts at once and is released through its synchronizer, so it has no input delay. The bound keeps every
# path from the pin, the test-mode bypass included, within one core period.
set_max_delay -ignore_clock_latency 841.7 -from [get_ports rst_n]
# The synchronizer takes the release at any time, so the pin has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# axil_rst_n likewise, bounded to one register-clock period.
set_max_delay -ignore_clock_latency 1683.4 -from [get_ports axil_rst_n]
# Released through its own synchronizer, so no hold requirement either
set_false_path -hold -from [get_ports axil_rst_n]
