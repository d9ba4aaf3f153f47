# Armyworm-ME top sign-off
# The bump list is written by scripts/top_bumps.tcl from the top grid
include = ["signoff/armyworm_me.limits.toml", "flow/armyworm_me/bumps.toml"]
design = "design.json"
# Eight partitions merged into the top's layout, about 216,000 cells: every tool's time-out eight times the default
patience = 8

# The register clock is divided from the core clock outside the block
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/armyworm_me/synth.v"
odb = "build/armyworm_me/final.odb"
gds = "build/armyworm_me/final.gds"

# Drivers and loads of every port, in both modes: a spine register's buffer
# outside, as inside the partition
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The specification gives the scan ports no budget. They take the source
# pixels' 300 ps, since they share the south edge.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# In shift mode the functional ports keep their budgets
[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "src_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 0.840]
output_ns = [0.0, 0.840]

# SRAMs, with our own models: the kit's OR each write into the old word
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["tb/models/fakeram7_64x256.v"]

# Hardened search partition, eight copies
[[macro]]
name = "search_partition"
lef = "build/search_partition/search_partition.lef"
gds = "build/search_partition/final.gds"
lib = { slow = "build/search_partition/search_partition_SS.lib", typical = "build/search_partition/search_partition_TT.lib", fast = "build/search_partition/search_partition_FF.lib" }

[power]
workload = "test=virus"

[[mode]]
name = "func"
sdc = ["constraints/armyworm_me.func.sdc", "constraints/armyworm_me.scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/armyworm_me.shift.sdc", "constraints/armyworm_me.scan.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, on the floorplan"

# The project's own checks, each shown to fail on a planted fault
[[fault]]
name = "lost_reset"
patch = "tests/faults/reset_x_lost_reset.patch"
command = "bash scripts/check_reset_x.sh"
says = "RESET XCHECK FAIL"

[[fault]]
name = "moved_partition"
build = "openroad -exit -no_init tests/faults/channels_moved_partition.tcl"
command = "make check-channels"
says = "CHANNEL CHECK FAIL"
needs = ["build/armyworm_me/cts.odb"]
