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

The top's first whole `signoff run` to reach its verdict
(runs/armyworm_me_route3.rst) ran on the routing of `3298d89` (one detailed
pass) with the views of the partition of `f3ae806`: SIGNOFF FAIL, with 20
checks passing, levels among them, since the top's GDS holds the signed-off
partition. It misses slew (1,610 pins), setup (-429.4 ps on the `clk` to
`axil_clk` crossing, a detoured repeater wire), hold (-75.3 ps at FF), LVS
(1,205 shorts), port-register skew and clock slew, IR (4.77%), routing
(19,814 rule violations) and DRC (40,726 markers, 29,376 of them at the
grid's stacked vias from M2 to M7, whose cut pitch the grid script now sets).
Its macros check failed because the partition's LEF was rewritten during the
run, and its fault check because a planted patch had gone stale; both are
mended. The IR figure is the solver feeding each partition along one column:
the partition's abstract now gives its supply straps in pieces.

The top was then rebuilt from synthesis around the same partition, with the
supply pins in pieces (commit `4cd6db6`). Its global route left 2,036 of
overflow and its detailed route 9,223 markers after two passes, most of both
in the spine under the inner corner, where the spine's cells fill 61 to 86%
of its rows. Detours there wreck its timing: sign-off without DRC reads setup
-1,014 ps and hold -573.6 ps at SS, and flat timing gives 692.3 ps of clock
skew, from a clock net into the dispatcher's root gate routed round the
corner. It is a worse layout than the first, apart from LVS (267 shorts) and
IR (2.95%, on the spine's own cells). The next build takes the grid's new via
pitch. It should also route every clock net before the signals, thin the
spine under the corner and put more strap in the spine, none of which is
written yet, and what raised the overflow from the 160 of `536a061` is still
not found.

The partition's figures below come from its passing sign-off run; no top
figure is a sign-off pass. The RTL was frozen at commit `0eb1729`;
one change since, for a failing test, is described in `doc/plan.rst` (RTL
freeze). Figures come from the commits named in the table and in the records
in `runs/`.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 841.7 ps, WNS >= 0 | partition met in sign-off, +3.6 ps (`f139b0f`); top -429.4 ps in its whole sign-off run on the `clk` to `axil_clk` crossing (routing of `3298d89`, one detailed pass, partition of `f3ae806`), -1,014.0 ps on the top rebuilt at `4cd6db6` (sign-off without DRC); flat through the hierarchy the same on each | runs/search_partition_route5.rst, runs/armyworm_me_route3.rst |
| Hold at SS and FF | 0 ps | partition in sign-off met at every corner in both modes, +1.8 ps (`f139b0f`); top in sign-off -41.6 ps at SS and -75.3 ps at FF (whole run), -573.6 ps at SS and -534.1 ps at FF (rebuilt top) | same records |
| Slew | 320 ps at SS (Liberty); clock 60 ps | partition in sign-off met, clock slew 24.3 ps (`f139b0f`); top in sign-off 1,610 pins over, worst 2,178 ps, clock slew 81.0 ps at TT on 13 pins (whole run), 1,651 pins over, worst 2,528 ps (rebuilt top) | runs/search_partition_route5.rst, runs/armyworm_me_route3.rst |
| Uncertainty | 25 ps setup, 8 ps hold | in the SDCs of both modes | constraints/ |
| Port budgets | fetch 380, source 300, results 335, AXI4-Lite 840 ps | in the SDC through `at_mean_arrival`, met at placement | runs/armyworm_me_srcport.rst |
| Partition utilization | 53% | 51.8% routed (`f139b0f`, sign-off's figure) | runs/search_partition_route5.rst |
| Top channels | at most 12 um | 17 channels, none over 12.0 um (`make check-channels`); the global route of the rebuilt top leaves 2,036 of overflow (`4cd6db6`), earlier builds 1,636 and 1,643, and 160 at `536a061` | runs/armyworm_me_route3.rst, runs/armyworm_me_route.rst |
| SLVT share | at most 28% a level | partition 17.9% after the ECO (`db3b959`), top 17.4% after its clock tree (`313ef6e`, `make check-slvt`) | scripts/check_slvt.tcl |
| Clock skew through the hierarchy | 100 ps | over: 184.0 ps at SS on the whole run's views and 692.3 ps on the rebuilt top (`make check-skew`), where a detoured clock net puts the top's registers at 775.7 to 1,445.8 ps; each partition of `f3ae806` spans 127.0 ps, the partition of `f139b0f` 60.0 ps in its own sign-off | runs/armyworm_me_route3.rst, runs/search_partition_route5.rst |
| Static IR at the virus power | partition 0.4%, top 2.0% | partition 0.26% on VDD and VSS in sign-off (`f139b0f`); top 4.77% on VDD and 4.72% on VSS in the whole run, with each partition fed along one column of its abstract; on the rebuilt top, with the supply pins in pieces, the partitions read 0.57% at worst, and the top misses on its own cells in the spine, 2.45% on VDD (y 317 um) and 2.95% on VSS (at the spine's foot), where one narrow strap pair feeds dense rows | runs/search_partition_route5.rst, runs/armyworm_me_route3.rst |
| Search of one block, two references | 4,800 cycles | 4,335 cycles (`FIGURE search_cycles`) | partition bench, `test=virus` |
| Block rate | one per 600 cycles | 389 cycles a block (`FIGURE cycles_per_block`) | top bench, `test=virus` |
| Partition size | about 25,000 cells | 24,427 synthesized at CANDIDATES 6 since the RTL change of `doc/plan.rst` (24,457 before; 29,070 at 8) | runs/search_partition_place.rst, runs/search_partition_route4.rst |

What is closed: the specification (`doc/`), the reference model, the full
RTL, both self-checking benches (with line and branch coverage and mutants
passing at both levels), constraints by mode, synthesis, floorplan, power
grid, scan stitching, placement and clock tree of both levels, the whole
partition to its signed-off layout and views (SIGNOFF PASS at `f139b0f`), a
whole sign-off run of the top to its verdict, and the project's own checks:
floorplan and scan targets, scan shift, four-state reset, SLVT share and
channel widths.

What is open: the top's routing (2,036 of global-route overflow and 9,223
router markers after two passes on the rebuilt top, most under the inner
corner; review finding R1 stays open until a detailed route ends clean), and
with it the top's slew, setup, hold, LVS shorts, DRC, routing rules,
port-register skew and clock slew; the top's IR drop, not yet read by
sign-off on a layout with the partition's supply pins in pieces; flat timing
and skew through the hierarchy (692.3 ps on the rebuilt top); a top built
around the partition of `f139b0f`; three surviving mutants of the top bench,
which change no port for any input that the interface allows, and two of the
partition bench, which move only the end of a search (`doc/plan.rst`); and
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
