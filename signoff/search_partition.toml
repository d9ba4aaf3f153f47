# Search partition sign-off
# The IR feed points are written by scripts/partition_sources.py from the top's routed database
include = ["signoff/search_partition.limits.toml", "signoff/search_partition_sources.toml"]
design = "designs/search_partition.json"

[files]
synth = "build/search_partition/synth.v"
odb = "build/search_partition/final.odb"
gds = "build/search_partition/final.gds"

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

# Port budgets. A pipeline register of the top stands beside every port, so
# each side of the boundary gets about half the period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[power]
workload = "test=virus"

# The cost path is 17 bits wide (a 16-bit SAD plus a motion cost of at most
# 14 bits, rtl/cost_select.sv), and the result word's 18-bit COST field
# carries it with its top bit at zero
[[allow]]
what = "constant_output"
names = ["res_data[63]"]
reason = "COST[17] of the result word: the cost is 17 bits wide, so its top bit is always zero"

[[mode]]
name = "func"
sdc = ["constraints/search_partition.func.sdc", "constraints/search_partition.scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/search_partition.shift.sdc", "constraints/search_partition.scan.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, on the floorplan"

# The project's own checks, each shown to fail on a planted fault
[[fault]]
name = "turned_sram"
build = "openroad -exit -no_init tests/faults/floorplan_turned_sram.tcl"
command = "make check-floorplan"
says = "FLOORPLAN CHECK FAIL"
# make takes each stage as built only with every stage database before it
needs = ["build/search_partition/synth.v", "build/search_partition/floorplan.odb", "build/search_partition/pdn.odb",
  "build/search_partition/scan.odb", "build/search_partition/place.odb"]

[[fault]]
name = "broken_chain"
build = "openroad -exit -no_init tests/faults/scan_broken_chain.tcl"
command = "make check-scan-shift-partition"
says = "SCAN SHIFT FAIL"
# make takes each stage as built only with every stage database before it
needs = ["build/search_partition/synth.v", "build/search_partition/floorplan.odb", "build/search_partition/pdn.odb",
  "build/search_partition/scan.odb", "build/search_partition/place.odb"]

[[fault]]
name = "swapped_slvt"
build = "openroad -exit -no_init tests/faults/slvt_swapped_cells.tcl"
command = "make check-slvt-search_partition"
says = "SLVT CHECK FAIL"
needs = ["build/search_partition/final.odb"]
