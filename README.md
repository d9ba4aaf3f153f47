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

The design is **not signed off**: the partition is, the top is not.

**The partition `search_partition` is signed off**: its whole `signoff run`
on the layout of commit `f139b0f` ends in SIGNOFF PASS, 29 checks, with setup
+3.6 ps and hold +1.8 ps over every corner and both modes, IR 0.26%, clock
skew 60.0 ps and no router or DRC violation (runs/search_partition_route5.rst).
Its clock tree now leaves each gated tree's root beside its clock gate. The
layout of `f3ae806` had passed too, but with 120.8 ps of clock skew inside
the partition, more than the 100 ps that the whole hierarchy may have.

The top was rebuilt from synthesis around the signed-off partition of
`f139b0f` (commit `7d17a68`, runs/armyworm_me_route4.rst). Its placement now
keeps the spine just south of the inner corner mostly for the stage logic of
the row beside it, and every clock net is routed before the signals. The global route
has no overflow (2,036 on the build before), the detailed route leaves 22
router markers after eight passes (9,223 after two before), and the static
drop meets 2.0% (1.43% on VDD, 1.35% on VSS). Its whole `signoff run`
ends in SIGNOFF FAIL with 23 checks passing; DRC found no judged marker in the
628 windows that the deck ran on, and the ir and drc checks failed only on
their stale pending rows, now removed.
The misses are timing and clocks: setup -175.6 ps at SS (34 endpoints),
hold -41.6 ps at SS and -65.0 ps at FF (273 endpoints), slew over the limit
on 1,347 pins (the fill chain's wires between rows), port-register skew
54.0 ps against 42.1 ps, clock slew 62.1 ps at TT on 12 pins, one LVS short
and the router's 22 markers. Flat timing across the hierarchy gives the same
setup and 137.7 ps of clock skew through the hierarchy against 100 ps, set by
the top's own registers (124.4 ps from end to end). An ECO stage for the top's
routed database, `make top-eco` (`flow/armyworm_me/eco.tcl`), is written but
has not yet been run, and the final stage does not yet take its database.

The flow repeats: built again from an empty build folder on another machine
of the same kind, the partition's ECO chose the same 232 flavour swaps and its
views gave the same worst slacks (+3.57 ps setup, +6.12 ps hold at SS), and
the top's clock-tree stage gave the same figures as the build of `7d17a68`
(69.4 ps of nominal skew through the hierarchy, 2,327 hold cells, setup
-3.8 ps and hold -2.3 ps at SS). The top was not routed again.

The top's earlier whole run (runs/armyworm_me_route3.rst, routing of
`3298d89` with the views of the partition of `f3ae806`) ended in SIGNOFF FAIL
with 20 checks passing, and the build after it had 2,036 of global-route
overflow under the inner corner; both are superseded by the build above.

The partition's figures below come from its passing sign-off run, the top's
from its whole run on `7d17a68`. The RTL was frozen at commit `0eb1729`;
one change since, for a failing test, is described in `doc/plan.rst` (RTL
freeze). Figures come from the commits named in the table and in the records
in `runs/`.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 841.7 ps, WNS >= 0 | partition met in sign-off, +3.6 ps (`f139b0f`); top -175.6 ps in sign-off (34 endpoints, a dispatcher gate driving 60.6 fF) on the build of `7d17a68`, and the same in flat timing | runs/search_partition_route5.rst, runs/armyworm_me_route4.rst |
| Hold at SS and FF | 0 ps | partition in sign-off met at every corner in both modes, +1.8 ps (`f139b0f`); top in sign-off -41.6 ps at SS and -65.0 ps at FF (273 endpoints, `clk` to `axil_clk`), flat -61.3 ps at SS and -66.0 ps at FF (`7d17a68`) | same records |
| Slew | 320 ps at SS (Liberty); clock 60 ps | partition in sign-off met, clock slew 24.3 ps (`f139b0f`); top in sign-off 1,347 pins over at SS, worst 992.8 ps on the fill chain between rows, 37 pins over capacitance, clock slew 62.1 ps at TT on 12 pins (`7d17a68`) | runs/search_partition_route5.rst, runs/armyworm_me_route4.rst |
| Uncertainty | 25 ps setup, 8 ps hold | in the SDCs of both modes | constraints/ |
| Port budgets | fetch 380, source 300, results 335, AXI4-Lite 840 ps | in the SDC through `at_mean_arrival`, met at placement | runs/armyworm_me_srcport.rst |
| Partition utilization | 53% | 51.8% routed (`f139b0f`, sign-off's figure) | runs/search_partition_route5.rst |
| Top channels | at most 12 um | 17 channels, none over 12.0 um (`make check-channels`); the global route of `7d17a68` has no overflow (2,036 on the build before) | runs/armyworm_me_route4.rst, runs/armyworm_me_route3.rst |
| SLVT share | at most 28% a level | partition 17.9% after the ECO (`db3b959`), top 19.2% of 34,319 cells in its final database (`7d17a68`, `make check-slvt`) | scripts/check_slvt.tcl |
| Clock skew through the hierarchy | 100 ps | over: 137.7 ps at SS on the build of `7d17a68` (`make check-skew`): the top's own registers span 744.3 to 868.7 ps, each partition of `f139b0f` 64.3 ps, the partitions' clock pins 34 ps; 692.3 ps on the build before | runs/armyworm_me_route4.rst |
| Static IR at the virus power | partition 0.4%, top 2.0% | partition 0.26% on VDD and VSS in sign-off (`f139b0f`); top met in sign-off on the build of `7d17a68`, 1.43% on VDD and 1.35% on VSS from its voltage files, with the first VSS rail clear of the south pins and a wider spine strap (2.45% and 2.95% before) | runs/search_partition_route5.rst, runs/armyworm_me_route4.rst |
| Search of one block, two references | 4,800 cycles | 4,335 cycles (`FIGURE search_cycles`) | partition bench, `test=virus` |
| Block rate | one per 600 cycles | 389 cycles a block (`FIGURE cycles_per_block`) | top bench, `test=virus` |
| Partition size | about 25,000 cells | 24,427 synthesized at CANDIDATES 6 since the RTL change of `doc/plan.rst` (24,457 before; 29,070 at 8) | runs/search_partition_place.rst, runs/search_partition_route4.rst |

What is closed: the specification (`doc/`), the reference model, the full
RTL, both self-checking benches (with line and branch coverage and mutants
passing at both levels), constraints by mode, synthesis, floorplan, power
grid, scan stitching, placement and clock tree of both levels, the top's
global route without overflow and its static IR drop, the whole partition to its signed-off layout and views (SIGNOFF PASS at `f139b0f`), a
whole sign-off run of the top to its verdict, and the project's own checks:
floorplan and scan targets, scan shift, four-state reset, SLVT share and
channel widths.

What is open: the top's timing and clocks on the build of `7d17a68` (setup,
hold, slew and capacitance, port-register skew, clock slew), for which the
top needs an ECO round on its routed database (`make top-eco`, written, not yet run); its
22 router markers and one LVS short (review finding R1 stays open until a
detailed route ends clean); flat timing and skew through the
hierarchy (137.7 ps); three surviving mutants of the top bench, which change
no port for any input that the interface allows, and two of the partition
bench, which move only the end of a search (`doc/plan.rst`); and
`make handoff`, which needs both sign-off runs on the same layouts and the
top's views. The open items stand in `signoff/pending`.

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
| `make top-eco` | one ECO round on the top's routed database with extracted wires (written, not yet run; `make top-final` does not take it yet) |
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
