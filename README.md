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

The design is **not signed off**. Both levels are synthesized at full size
(8 partitions, 72 SRAMs), placed and given clock trees. The partition is
routed to GDS with its views, and its whole `signoff run` on that layout
passes 26 checks, among them equivalence, gate-level simulation, LVS, routing,
DRC and IR (0.26% on both rails), and misses hold (-9.6 ps at FF on 41
endpoints), slew (4 pins, worst 350 ps) and clock slew (3 pins at 82.3 ps)
(runs/search_partition_route3.rst). A new partition clock tree that places
the tree's outliers is committed (`5f9b190`) and judged at placement
parasitics only: its routing stage was stopped in an incremental global route
(runs/search_partition_cts2.rst), so the partition's layout and views are
still those of the record above. The top's global route (trunk first) leaves
160 of overflow; its detailed route left 27,085 router markers after one pass
and 8,208 after two, most in the spine and at the inner corner
(runs/armyworm_me_route.rst). Its final stage then wrote the top's GDS with
the partitions merged in, its netlist, parasitics and views; on the flow's
extraction hold misses by 130.1 ps at SS on the crossings from `clk` to
`axil_clk`, whose routed tree came out later than `clk`'s. The top's whole
sign-off run has not been made.
No figure below is a sign-off pass. The RTL is frozen at commit `0eb1729`.
Figures come from the commits named in the table and in the records in
`runs/`; the partition's layout comes from the routing stage of commit
`98592ef` with the ECO of commit `db3b959`, and its sign-off figures from the
run recorded at commit `f930594`; the top's routing and final figures come
from the stages of commits `536a061` (global route) and `509c322` (detailed
route and final stage).

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 841.7 ps, WNS >= 0 | partition met in sign-off (+1.7 ps), after the threshold-swap ECO took the flow's -106.1 ps to -0.9 ps (`db3b959`); top +58.5 ps on the flow's extraction after one detailed-route pass (`509c322`; +2.0 ps after its clock tree), and -237.4 ps flat through the hierarchy (`make check-flat-timing`) | runs/search_partition_route3.rst, runs/armyworm_me_route.rst |
| Hold at SS and FF | 0 ps | partition in sign-off met at SS, -9.6 ps at FF on 41 endpoints (over); top on the flow's extraction after one detailed-route pass -130.1 ps SS, -124.9 ps FF on the clk to axil_clk crossings (`509c322`; +10.2 ps SS, -1.1 ps FF after its clock tree) | same records |
| Slew | 320 ps at SS (Liberty); clock 60 ps | partition in sign-off 4 pins over at SS, worst 350 ps (235 before); clock slew 82.3 ps on 3 pins at TT (over) | runs/search_partition_route3.rst |
| Uncertainty | 25 ps setup, 8 ps hold | in the SDCs of both modes | constraints/ |
| Port budgets | fetch 380, source 300, results 335, AXI4-Lite 840 ps | in the SDC through `at_mean_arrival`, met at placement | runs/armyworm_me_srcport.rst |
| Partition utilization | 53% | 52.6% routed (`98592ef`) | runs/search_partition_route3.rst |
| Top channels | at most 12 um | 17 channels, none over 12.0 um (`make check-channels`); the global route leaves 160 of overflow with the trunk routed first (FastRoute, `536a061`) | runs/armyworm_me_route.rst |
| SLVT share | at most 28% a level | partition 17.9% after the ECO (`db3b959`), top 17.4% after its clock tree (`313ef6e`, `make check-slvt`) | scripts/check_slvt.tcl |
| Clock skew through the hierarchy | 100 ps | 265.8 ps at SS on routed views (`make check-skew`, top after one detailed-route pass, `509c322`), over; the top's own registers span 720 to 986 ps (97.9 ps nominal after its clock tree, placement parasitics) | runs/armyworm_me_route.rst |
| Static IR at the virus power | partition 0.4%, top 2.0% | partition 0.26% on VDD and VSS in sign-off (runs/search_partition_route3.rst; 0.92% before the row-end straps); top early run 0.40% at the partitions and 0.60% at the worst cell (`d9a40a9`) | runs/search_partition_route3.rst, runs/armyworm_me_ir_early.rst |
| Search of one block, two references | 4,800 cycles | 4,335 cycles (`FIGURE search_cycles`) | partition bench, `test=virus` |
| Block rate | one per 600 cycles | 389 cycles a block (`FIGURE cycles_per_block`) | top bench, `test=virus` |
| Partition size | about 25,000 cells | 24,457 synthesized at CANDIDATES 6 (29,070 at 8) | runs/search_partition_place.rst |

What is closed: the specification (`doc/`), the reference model, the full
RTL, both self-checking benches (6 runs at the partition, 11 at the top, all
passing, with line and branch coverage and mutants passing at both levels),
constraints by mode, synthesis, floorplan, power grid, scan stitching,
placement and clock tree of both levels, the partition's routing, ECO, GDS,
extraction, views and IR (0.26%), and the project's own checks: floorplan and scan
targets, scan shift, four-state reset, SLVT share and channel widths.

What is open: the partition's hold, slew and clock-slew misses after
routing (hold and clock slew come from the clock tree's placement at the port
edge and in the row aligner; the tree that places those outliers is not yet
routed); the top's detailed route (27,085 markers after one pass, 8,208 after
two; review finding R1 stays open until a detailed route ends clean), its
hold on routed wires and its whole sign-off run; flat timing and skew
through the hierarchy, which now run on routed views and fail (setup -237.4
ps and hold -77.0 ps at SS, hold -129.2 ps at FF, skew 265.8 ps); and `make
handoff`, which needs the top's sign-off run. The open items stand in
`signoff/pending`.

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
