# Armyworm-ME top level: the specification's limits.
# Corners are the kit's SS (0.63 V, 100 C), TT and FF; setup is judged at SS and hold also at FF.

kind = "block"
kit = "asap7"

# Twice the planned 16,000 cells of the top's own logic.
cells = 32000

# AXI4-Lite clock, 594 MHz, divided from the core clock.
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.6834
uncertainty_ns = [0.008, 0.025]

# Core clock, 1.188 GHz.
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.8417
uncertainty_ns = [0.008, 0.025]

# Scan shift, 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Fetch port, AXI4 read master.
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Source pixels.
[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Result link.
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]

# AXI4-Lite and its interrupt, on the 594 MHz clock.
[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.840]
output_ns = [0.0, 0.840]

# Static IR drop is 3% per rail at 1.25 times the virus power across both levels.
# Drop scales with current, so that is 2.4% at the virus power: 2.0% here and 0.4% in each partition.
[limits]
ir_drop_pct = 2.0

# Top signals up to M7; M8 and M9 carry power from the bumps.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# A block every 600 cycles, from the bench's line 'FIGURE cycles_per_block N'.
[[goal]]
figure = "bench_cycles_per_block"
max = 600

# Outline frozen with the RTL: the L's 426.3 x 722.78 um bounding box, from the partition outline and channels of at most 12 um.
[[goal]]
figure = "die_area_um2"
max = 308122
