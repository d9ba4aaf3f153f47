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
name = ["scan_in*", "scan_out*", "scan_en"]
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

# Ports that the interface holds constant or ignores (Armyworm-ME interface, Top ports, Source stream and Registers)
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]"]
reason = "every read starts on a 32-byte beat, so the address's low five bits are zero"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "a row's read is 3 or 4 beats, or less where it is split at a 4 KB boundary, so ARLEN is 0 to 3"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register slave answers OKAY or SLVERR only, whose low bit is zero"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "register addresses are word addresses: bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb"]
reason = "WSTRB is ignored, so every register write is a full word"

[[allow]]
what = "unread_input"
names = ["src_data[0]", "src_data[1]", "src_data[10]", "src_data[11]", "src_data[12]", "src_data[13]", "src_data[14]",
  "src_data[15]", "src_data[16]", "src_data[17]", "src_data[26]", "src_data[27]", "src_data[28]", "src_data[29]",
  "src_data[30]", "src_data[31]", "src_data[32]", "src_data[33]", "src_data[42]", "src_data[43]", "src_data[44]",
  "src_data[45]", "src_data[46]", "src_data[47]", "src_data[48]", "src_data[49]", "src_data[58]", "src_data[59]",
  "src_data[60]", "src_data[61]", "src_data[62]", "src_data[63]", "src_data[64]", "src_data[65]", "src_data[74]",
  "src_data[75]", "src_data[76]", "src_data[77]", "src_data[78]", "src_data[79]", "src_data[80]", "src_data[81]",
  "src_data[90]", "src_data[91]", "src_data[92]", "src_data[93]", "src_data[94]", "src_data[95]", "src_data[96]",
  "src_data[97]", "src_data[106]", "src_data[107]", "src_data[108]", "src_data[109]", "src_data[110]", "src_data[111]",
  "src_data[112]", "src_data[113]", "src_data[122]", "src_data[123]", "src_data[124]", "src_data[125]",
  "src_data[126]", "src_data[127]"]
reason = "each 16-bit lane carries a 10-bit sample in bits 9:0, bits 15:10 are ignored, and the search keeps bits 9:2"

# Clock-domain crossings (Armyworm-ME interface, Clocks and resets)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.gate_stages", "u_core_reset.logic_stages"]
modes = ["func"]
reason = "the core reset pin: asserted at once, released through the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_axil_reset.gate_stages", "u_axil_reset.logic_stages"]
modes = ["func"]
reason = "the register reset pin: asserted at once, released through the two-stage synchronizer of its own domain"

# In shift mode test_mode bypasses both synchronizers, so each reset pin reaches its domain's registers directly.
# The pins are held steady while the chains shift, and the shift SDC bounds their paths to one shift period.
[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "reset pins in shift mode: the synchronizers are bypassed by test_mode and the pins are held steady while the chains shift"

[[crossing]]
scheme = "static"
from = ["g_partition[*].u_partition.res_data[63]"]
reason = "bit 17 of each partition's COST field is always zero (the partition's sign-off lists it as a constant output), so its timing model gives it no arc and it reads as unclocked"
