# Armyworm-ME

Armyworm-ME is the global-motion-compensated block motion estimator of a
broadcast HEVC contribution encoder. For every 16x16 luma block it predicts a
vector from per-frame affine parameters, fetches an 80x48 search window from
each of two reference frames over a 256-bit AXI4 read port, and runs a
TZ-style integer search in one of eight identical hardened partitions. It
returns the best vector, cost and SAD per block and reference, in raster
order, on a 96-bit result link. It is built in ASAP7 at 1.188 GHz as the top
`armyworm_me` with eight copies of `search_partition`.

![Placed search partition](runs/search_partition_place.png)

*The placed partition: window SRAMs at the west, source SRAM at the top,
cells coloured by unit (runs/search_partition_place.rst).*

## Status

The design is **not signed off**: the partition is, the top is not. On a
new machine both levels were built again from this repository, from
synthesis on.

**The partition `search_partition` is signed off**: its whole `signoff run`
on the layout of commit `f3ae806` ends in SIGNOFF PASS, 29 checks, with setup
+0.4 ps and hold +0.2 ps over every corner and both modes, IR 0.26% and no
router or DRC violation (runs/search_partition_route4.rst, third run). Its
clock tree places the tree's outliers, its hold repair may take the kit's
delay cells, its routing stage routes every net again in a fresh session
after the repairs, and slew is repaired with a 20% margin. Two earlier runs
of this session (commits `c7e48fd` and `e40c08c`) missed hold by 1.0 ps and
slew on one net; the record gives both.

The top was rebuilt with the scripts of commit `3298d89` (ports on tracks,
clock nets held to M4 to M7). Its global route left 1,636 of overflow, most of
it in the spine, and one detailed-route pass 24,137 router markers. Its first
whole `signoff run` on that layout (runs/armyworm_me_route2.rst) passed size,
design, bench, coverage, mutants, equivalence, grid, macros, placement, power,
parasitics, corners, constraints and exceptions, and missed slew (1,636 pins),
setup (-429.4 ps on the `clk` to `axil_clk` crossing), hold (-75.3 ps at FF),
LVS (1,204 shorts left by the router), clock skew at the ports, and IR (4.77%
against 2.0%); structure, crossings and gate-level simulation failed on
entries and a check that are now listed or mended, and pass when run alone
(structure and crossings on the same layout; gate-level simulation in all 22
runs on the same netlists with the RTL change). The run was stopped in its
DRC windows (161 of 628 done) to leave the machine to the partition's runs, so
DRC, routing and the fault checks did not report. The next top run takes
three changes, each with its cause in that record: hold repair with delay
cells (2,722 cells against 5,914), the tree builder's non-default rules
cleared for the global route, and clocks back on M2 to M7. Its global route
(1 hour 58 minutes) left 1,643 of overflow, as many as with the clocks on M4
to M7, so neither the clock layers nor the hold cells raised the overflow
from the 160 of `536a061`; that cause is not yet found.

The partition's figures below come from its passing sign-off run; no top
figure is a sign-off pass. The RTL was frozen at commit `0eb1729`;
one change since, for a failing test, is described in `doc/plan.rst` (RTL
freeze). Figures come from the commits named in the table and in the records
in `runs/`.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 841.7 ps, WNS >= 0 | partition met in sign-off, +0.4 ps (`f3ae806`, after the threshold-swap ECO took the flow's -43.9 ps to +0.4 ps); top -429.4 ps in its first whole sign-off run on the `clk` to `axil_clk` crossing (`3298d89`, one detailed pass); -237.4 ps flat through the hierarchy on the earlier routed views (`509c322`, `make check-flat-timing`) | runs/search_partition_route4.rst, runs/armyworm_me_route2.rst, runs/armyworm_me_route.rst |
| Hold at SS and FF | 0 ps | partition in sign-off met at every corner in both modes, +0.2 ps (`f3ae806`); top in sign-off -41.6 ps at SS, -75.3 ps at FF on 465 endpoints (`3298d89`) | same records |
| Slew | 320 ps at SS (Liberty); clock 60 ps | partition in sign-off met, clock slew 23.0 ps (`f3ae806`); top in sign-off 1,636 pins over, worst 2,178 ps, clock slew 81.0 ps at TT on 13 pins (`3298d89`) | runs/search_partition_route4.rst, runs/armyworm_me_route2.rst |
| Uncertainty | 25 ps setup, 8 ps hold | in the SDCs of both modes | constraints/ |
| Port budgets | fetch 380, source 300, results 335, AXI4-Lite 840 ps | in the SDC through `at_mean_arrival`, met at placement | runs/armyworm_me_srcport.rst |
| Partition utilization | 53% | 51.8% routed (`f3ae806`, sign-off's figure) | runs/search_partition_route4.rst |
| Top channels | at most 12 um | 17 channels, none over 12.0 um (`make check-channels`); the global route leaves 1,636 of overflow with the clock nets held to M4 to M7 (`3298d89`), 160 with them on M2 to M7 (`536a061`) | runs/armyworm_me_route2.rst, runs/armyworm_me_route.rst |
| SLVT share | at most 28% a level | partition 17.9% after the ECO (`db3b959`), top 17.4% after its clock tree (`313ef6e`, `make check-slvt`) | scripts/check_slvt.tcl |
| Clock skew through the hierarchy | 100 ps | 265.8 ps at SS on routed views (`make check-skew`, top after one detailed-route pass, `509c322`), over; the top's own registers span 720 to 986 ps (97.9 ps nominal after its clock tree, placement parasitics) | runs/armyworm_me_route.rst |
| Static IR at the virus power | partition 0.4%, top 2.0% | partition 0.26% on VDD and VSS in sign-off (`f3ae806`); top 4.77% on VDD and 4.72% on VSS in sign-off, each partition at 78.42 mW (`3298d89`, over; the early run read 0.40% with spread currents) | runs/search_partition_route4.rst, runs/armyworm_me_route2.rst |
| Search of one block, two references | 4,800 cycles | 4,335 cycles (`FIGURE search_cycles`) | partition bench, `test=virus` |
| Block rate | one per 600 cycles | 389 cycles a block (`FIGURE cycles_per_block`) | top bench, `test=virus` |
| Partition size | about 25,000 cells | 24,427 synthesized at CANDIDATES 6 since the RTL change of `doc/plan.rst` (24,457 before; 29,070 at 8) | runs/search_partition_place.rst, runs/search_partition_route4.rst |

What is closed: the specification (`doc/`), the reference model, the full
RTL, both self-checking benches (with line and branch coverage and mutants
passing at both levels), constraints by mode, synthesis, floorplan, power
grid, scan stitching, placement and clock tree of both levels, the whole
partition to its signed-off layout and views (SIGNOFF PASS at `f3ae806`), and
the project's own checks: floorplan and scan targets, scan shift, four-state
reset, SLVT share and channel widths.

What is open: the top, to be built again around the signed-off partition;
its routing (1,636 of global-route overflow with the clock nets on M4 to M7
and 1,643 with them on M2 to M7, against 160 in an earlier route, and 24,137
router markers after one pass; review finding R1 stays open until a detailed
route ends clean), and with it the top's slew, setup, hold, LVS shorts,
port-register skew and clock slew; the top's IR drop at the partitions
(4.77%), which needs more of the grid than the early run showed; the DRC,
routing and fault checks of the top's first whole run, which did not report;
flat timing and skew through the hierarchy, not run on this session's layouts
(on the earlier ones setup -237.4 ps and hold -77.0 ps at SS, hold -129.2 ps
at FF, skew 265.8 ps); three surviving mutants of the top bench, which change
no port for any input that the interface allows, and two of the partition
bench, which move only the end of a search (`doc/plan.rst`); and
`make handoff`, which needs both sign-off runs on the same layouts. The open
items stand in `signoff/pending`.

## Building and testing

The tools are those of the machine image: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Icarus
Verilog, KLayout, and the sign-off command `signoff`, which the project needs
and does not contain. Python 3 with numpy and pytest runs the model.

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`: the model's tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the four-state reset check, the partition through placement
with the floorplan and scan target check, and `signoff run --early` on the
placed partition and the synthesized top.

| Target | What it builds |
|---|---|
| `make partition-place` | partition synthesis, floorplan, grid, scan, placement |
| `make partition-cts` | the partition's clock tree with setup and hold repair |
| `make partition-route`, `make partition-eco`, `make partition-final` | routing with repair, the threshold-swap ECO on extracted wires, then fill, GDS, netlist and parasitics |
| `make partition-abstract` | the partition's LEF, SDC and Liberty at SS, TT and FF, from its latest database |
| `make top-place`, `make top-cts`, `make top-groute`, `make top-ir-early` | the top's floorplan, grid, scan, placement, clock tree, global route and early IR run |
| `make top-route`, `make top-final`, `make top-abstract` | the top's detailed route, fill, GDS with the partitions merged in, parasitics, and its LEF and Liberty views |
| `make handoff` | the hand-off views in `build/handoff/`, from both levels and their sign-off runs |
| `make check-floorplan`, `make check-scan-shift`, `make check-reset-x`, `make check-slvt`, `make check-channels`, `make check-flat-timing`, `make check-skew` | the project's own checks |
| `make signoff` | every level to GDS, `signoff run` at each level, the own checks and the hand-off views |

Every stage is redone when the content of its inputs changes. `build/` holds
all results and is not committed.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, power and
  test plans.
- `doc/interface.rst`: ports, registers, formats and what a reset of each
  domain does.
- `doc/search.rst`: the exact search program.
- `doc/design_review.rst`: the review's findings and the test or run that
  covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided
  something.
