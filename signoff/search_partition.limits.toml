# Armyworm-ME search partition: the specification's limits.
# Corners are the kit's SS (0.63 V, 100 C), TT and FF; setup is judged at SS and hold also at FF.

kind = "block"
kit = "asap7"

# Twice the planned 25,000 cells, since synthesis settings alone move the count by half.
cells = 50000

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

# Static IR drop is 3% per rail at 1.25 times the virus power across both levels.
# Drop scales with current, so that is 2.4% at the virus power: 0.4% here and 2.0% at the top.
[limits]
ir_drop_pct = 0.4

# Partitions are routed on M1 to M6.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR at full access.
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 5.0

# One block against two references in at most 4,800 cycles, from the bench's line 'FIGURE search_cycles N'.
[[goal]]
figure = "bench_search_cycles"
max = 4800

# Outline frozen with the RTL: a 198.99 x 110.97 um core with 1.08 um margins, sized for 53% utilization.
[[goal]]
figure = "die_area_um2"
max = 22757
