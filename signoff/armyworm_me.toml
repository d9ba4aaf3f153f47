# Armyworm-ME top sign-off
include = "signoff/armyworm_me.limits.toml"
design = "design.json"

# The register clock is divided from the core clock outside the block
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/armyworm_me/synth.v"
odb = "build/armyworm_me/final.odb"
gds = "build/armyworm_me/final.gds"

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
