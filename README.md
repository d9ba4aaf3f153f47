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

The whole flow was built from an empty build folder at commit `90851e1`
(runs/armyworm_me_route5.rst): the partition repeats its ECO (the same 232
flavour swaps) and its whole `signoff run` repeats SIGNOFF PASS with the
figures of `f139b0f`. The top repairs at its first global route, routes its
clock nets on M4 to M7, and runs one ECO round on the routed database with
extracted wires (`make top-eco`), whose database the final stage takes. That
round was then rewritten and run again on the same routed database
(runs/armyworm_me_route6.rst): the nets that its repairs change are now timed
with estimated wires under the extraction, not as bare pins, and a clock step
ahead of the repairs pads or unpads each register feed on the extracted wires
to the partitions' insertion delay and moves the buffers behind slow clock
pins. The top's whole `signoff run` on the layout of `e9df361` ends in
SIGNOFF OPEN with 26 checks passing (25 on `90851e1`), every miss in
`signoff/pending`; DRC found no judged marker in the 628 windows it ran on.
The clock checks now pass: the registers on port paths lie within 42.1 ps of
the mean at every corner (49.7 ps at SS before) and no clock pin is over
60 ps at TT (63.2 ps before). Capacitance is met and the
static drop meets 2.0% (1.35% on VDD, 1.45% on VSS). The misses: setup
-66.0 ps at SS on the dispatcher's source reset net (19 endpoints; -99.8 ps before), hold -8.1 ps
at FF from `src_sof` (5 endpoints), slew over the limit on 33 pins (66
before), two LVS shorts and the router's 19 markers, all on M3 against the
via stacks of the M7 straps, most on scan enable nets. Flat timing across the
hierarchy gives setup -66.0 ps, hold -3.8 ps at SS and -12.9 ps at FF (-38.9
and -23.3 ps before), and 125.1 ps of clock skew through the hierarchy
against 100 ps (128.9 ps before). Two statements of the record of `90851e1`
were wrong and are corrected in the new one: the ECO round had not moved the
top's register clocks (the two figures compared were different measures), and
what undid its repairs was that it timed its changed nets without wires.

The flow of the top changed after `e9df361`, and the layout of the new flow
has had no sign-off run yet (runs/armyworm_me_route7.rst, commits `bcc0a05` to
`cc8b7e7`): the grid's via stacks are two cuts wide instead of seven (the
markers' cause), the scan enable is a tree of nets of at most 24 pins, the
reset trees are buffered by placement, and the ECO round routes only the
nets that it touches, in a second session from a DEF with every other net's
wires held as they were. A build from the grid stage on has reached the
detailed route with no router marker (19 on `e9df361`) and 94 detoured nets
(140), and its ECO round's route of the nets that it touched leaves 15; the
round's own timer reads setup -87.1 ps at SS and hold -9.9 ps
at FF after its repairs, and its clock step brought the top's register clocks
from 123.8 to 72.8 ps of spread. A sign-off run of the timing, layout and LVS
groups on that layout (`cc8b7e7`) reads setup -6.1 ps at SS, hold -14.1 ps
at FF, slew over on 10 pins, clock slew 60.5 ps at TT against 60 ps, 16 LVS
shorts, and 25,297 rule violations in its routing check, most of them Min
Area on M2 at the via stacks of nets that the ECO round kept: the new ECO's
second session breaks kept wires, and that is not resolved. The rows of
`signoff/pending` for the top's slack, electrical, clocks, LVS and routing
give that run; the other figures in this README are still those of the
layout of `e9df361`.

The partition's figures below come from its passing sign-off run, the top's
from its whole run on the layout of `e9df361` (the build of `90851e1` with the
ECO round of `e9df361`). The RTL was frozen at commit `0eb1729`;
one change since, for a failing test, is described in `doc/plan.rst` (RTL
freeze). Figures come from the commits named in the table and in the records
in `runs/`.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 841.7 ps, WNS >= 0 | partition met in sign-off, +3.6 ps (`f139b0f`, repeated on the build of `90851e1`); top -66.0 ps in sign-off (19 endpoints, the dispatcher's source reset net through a BUFx3 driving 75.9 fF) on the layout of `e9df361`, and the same in flat timing (-99.8 ps on `90851e1`) | runs/search_partition_route5.rst, runs/armyworm_me_route6.rst |
| Hold at SS and FF | 0 ps | partition in sign-off met at every corner in both modes, +1.8 ps (`f139b0f`); top in sign-off -8.1 ps at FF from `src_sof` into a dispatcher port register, 5 endpoints, met at SS (`e9df361`; met at every corner on `90851e1`); flat -3.8 ps at SS and -12.9 ps at FF (`e9df361`; -38.9 and -23.3 ps on `90851e1`) | same records |
| Slew | 320 ps at SS (Liberty); clock 60 ps | partition in sign-off met, clock slew 24.3 ps (`f139b0f`); top in sign-off 33 pins over at SS, worst 631.3 ps at the load of a net routed round the spine, capacitance met, clock slew met at TT (`e9df361`; 66 pins and 63.2 ps of clock slew on `90851e1`) | runs/search_partition_route5.rst, runs/armyworm_me_route6.rst |
| Uncertainty | 25 ps setup, 8 ps hold | in the SDCs of both modes | constraints/ |
| Port budgets | fetch 380, source 300, results 335, AXI4-Lite 840 ps | in the SDC through `at_mean_arrival`, met at placement | runs/armyworm_me_srcport.rst |
| Partition utilization | 53% | 51.8% routed (`f139b0f`, sign-off's figure) | runs/search_partition_route5.rst |
| Top channels | at most 12 um | 17 channels, none over 12.0 um (`make check-channels`, `90851e1` and `e9df361`); the global route of `7d17a68` has no overflow (2,036 on the build before), and that of `90851e1` 6 gcells of M6 one track over | runs/armyworm_me_route5.rst, runs/armyworm_me_route4.rst |
| SLVT share | at most 28% a level | partition 19.8% of 27,403 cells, top 17.4% of 36,255 cells in their final databases (`e9df361`, `make check-slvt`) | runs/armyworm_me_route6.rst |
| Clock skew through the hierarchy | 100 ps | over: 125.1 ps at SS on the layout of `e9df361` (`make check-skew`): the top's own registers span 741.1 to 823.8 ps, the partitions' 698.7 to 784.4 ps; 128.9 ps on `90851e1` | runs/armyworm_me_route6.rst |
| Static IR at the virus power | partition 0.4%, top 2.0% | partition 0.26% on VDD and VSS in sign-off (`f139b0f`); top met in sign-off on the layout of `e9df361`, 1.35% on VDD and 1.45% on VSS from its voltage files (1.36% and 1.40% on `90851e1`) | runs/search_partition_route5.rst, runs/armyworm_me_route6.rst |
| Search of one block, two references | 4,800 cycles | 4,335 cycles (`FIGURE search_cycles`) | partition bench, `test=virus` |
| Block rate | one per 600 cycles | 389 cycles a block (`FIGURE cycles_per_block`) | top bench, `test=virus` |
| Partition size | about 25,000 cells | 24,427 synthesized at CANDIDATES 6 since the RTL change of `doc/plan.rst` (24,457 before; 29,070 at 8) | runs/search_partition_place.rst, runs/search_partition_route4.rst |

What is closed: the specification (`doc/`), the reference model, the full
RTL, both self-checking benches (with line and branch coverage and mutants
passing at both levels), constraints by mode, synthesis, floorplan, power
grid, scan stitching, placement and clock tree of both levels, the top's
static IR drop and its clock checks (port-register skew and clock slew) in
sign-off, the whole partition to its signed-off layout and views (SIGNOFF
PASS at `f139b0f`, repeated on the build of `90851e1`), a whole sign-off run of the top to its verdict, and the
project's own checks: floorplan and scan targets, scan shift, four-state
reset, SLVT share and channel widths.

What is open: sign-off of the top built by the present flow (above; its
setup at SS is -87.1 ps on the ECO round's own timer, the cost of the clock
step's stages), and the top's setup (-66.0 ps), hold at FF (-8.1 ps) and slew (33
pins) on the layout of `e9df361`. The ECO round's repairs met setup and left
one hold endpoint at -7.0 ps on its own estimates, but it routes every net
again after them, and the worst slew is at the load of a net that the router
takes round the spine (286.8 ps before the round, 631.3 ps after it); a round
that keeps the unchanged nets' wires is the next step. Its 19 router markers and
two LVS shorts lie on M3 against the via stacks of the M7 straps, most on
scan enable nets at registers placed under a stack, and the global route of
`90851e1` has 6 gcells of M6 one track over (review finding R1 stays open
until a detailed route ends clean). Flat timing and skew through the
hierarchy (125.1 ps) are open: the top's registers now spread over 82.7 ps,
but all arrive after the earliest partition register. Three surviving
mutants of the top bench, which change no port for any input that the
interface allows, and two of the partition bench, which move only the end of
a search (`doc/plan.rst`). `make handoff` ran on the layout of `e9df361`
with both sign-off runs, so its views are those of a top that is not signed
off. The open items stand in `signoff/pending`.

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
| `make top-route-repair` | the top's first global route of every net with slew, capacitance, setup and hold repair at its parasitics |
| `make top-eco` | one ECO round on the top's routed database with extracted wires (the register feeds balanced on them, then slew, setup and hold repair, and every net routed again), whose database `make top-final` takes |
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
