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

The design is **not signed off**: the partition is, the top is not. The
figures below come from the top layout of runs/armyworm_me_route10.rst,
built from synthesis on this checkout's RTL and flow (the RTL of `4657fd1`,
the flow of commit `2c449a5`), and from the partition's layout and
sign-off on this checkout, unless a row names another.

**The partition `search_partition` is signed off**: its whole `signoff run`
ends in SIGNOFF PASS, 30 checks, with setup +3.6 ps and hold +1.8 ps over
every corner and both modes, clock skew 60.0 ps, no router or DRC violation,
and IR 0.397% on VDD and 0.353% on VSS against 0.4%, fed only at the 399
points a rail where the top's M7 straps via down onto its M6 pins.

**The top** takes the start of a frame on a `clk` register of `PENDING` and
the register domain's reset and copies the set one edge later, so the
crossing into the set copy's clock gate is gone: the worst crossing from the
register domain now ends at `u_dispatcher/start_open` with +59.8 ps of setup
at SS, and the two clocks may be offset by 42.3 ps (`axil_clk` early) to
14.8 ps (late) over both corners (doc/integration.rst, Clocks). Its whole
sign-off run reads hold met at every corner in both modes (+28.1 ps at SS,
+4.8 ps at FF), no LVS short, the clock checks met and `scan_en` met in shift
mode. It misses setup at SS by 198.3 ps on 254 endpoints and on the output
`src_ready` by 88.6 ps: the worst paths run through nets in the 12 um spine
between the partition columns whose routed wires detour, up to 3.7 times the
half perimeter of their pins (runs/armyworm_me_route10.rst). Slew is over
320 ps on 46 pins at SS and capacitance on one, the worst on such a net; IR reads 1.47% on
VDD and 2.157% on VSS against 2.0%; the routing check reads 1,274 rule
violations and DRC 775 markers, corner and end-of-line spacing in the
spine and near the inner corner, whose cause was not read. The project's own
checks on it: flat setup -198.2 ps at SS and hold -21.1 ps at SS and
-16.7 ps at FF (`make check-flat-timing`), skew through the hierarchy
93.3 ps against 100 ps (`make check-skew`), SLVT 16.5% at the top and
19.8% in the partition, 17 channels of at most 12 um, IR in each partition
instance 1.189% against 3% (`make check-instance-ir`), and the scan
shift through the top's 35 chains with the partitions inside
(`make check-scan-shift-top`) right on all 65,696 bits, run on the final
database before the clean-up, which changed wires only. `make handoff`
built the views from this layout and both sign-off runs.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 841.7 ps, WNS >= 0 | partition met in sign-off, +3.6 ps; top -198.3 ps in sign-off (254 endpoints), `src_ready` -88.6 ps; flat -198.2 ps | runs/armyworm_me_route10.rst |
| Hold at SS and FF | 0 ps | partition met at every corner in both modes, +1.8 ps; top met at every corner in both modes in sign-off (+28.1 ps at SS, +4.8 ps at FF); flat -21.1 ps at SS and -16.7 ps at FF | runs/armyworm_me_route10.rst |
| Slew | 320 ps at SS (Liberty); clock 60 ps | partition met, clock slew 24.3 ps; top 46 pins over at SS, capacitance over on 1 pin, clock slew met | runs/armyworm_me_route10.rst |
| Uncertainty | 25 ps setup, 8 ps hold | in the SDCs of both modes | constraints/ |
| Port budgets | fetch 380, source 300, results 335, AXI4-Lite 840 ps | in the SDC through `at_mean_arrival`; port-register skew met in sign-off | runs/armyworm_me_route10.rst |
| Partition utilization | 53% | 51.8% routed (sign-off's figure) | runs/search_partition_route5.rst |
| Top channels | at most 12 um | 17 channels, none over 12.0 um (`make check-channels`) | runs/armyworm_me_route10.rst |
| SLVT share | at most 28% a level | partition 19.8%, top 16.5% (`make check-slvt`) | runs/armyworm_me_route10.rst |
| Clock skew through the hierarchy | 100 ps | 93.3 ps at SS (`make check-skew`; from 642.5 ps at a partition register to 735.9 ps at `u_dispatcher/fill_started[0]`) | runs/armyworm_me_route10.rst |
| Static IR at the virus power | partition 0.4%, top 2.0% | partition 0.397% on VDD and 0.353% on VSS, fed at the top's vias; top 1.47% on VDD and over on VSS, 2.157% | runs/armyworm_me_route10.rst |
| Search of one block, two references | 4,800 cycles | 4,335 cycles (`FIGURE search_cycles`) | partition bench, `test=virus` |
| Block rate | one per 600 cycles | 389 cycles a block (`FIGURE cycles_per_block`) | top bench, `test=virus` |
| Partition size | about 25,000 cells | 24,427 synthesized at CANDIDATES 6 | runs/search_partition_place.rst |

What is closed: the specification (`doc/`), the reference model, the full
RTL, both self-checking benches (with line and branch coverage and mutants
passing at both levels, and assertions behind every timing exception inside
one clock), constraints by mode, synthesis, floorplan, power grid, scan
stitching, placement and clock tree of both levels, the whole partition to
its signed-off layout and views, the top's route, ECO round and clean-up,
the crossing from the register domain into the core (met at SS and FF, with
the allowed clock offset in doc/integration.rst), hold and LVS at the top,
and the project's own checks: floorplan and scan targets, the scan shift of
both levels, four-state reset, SLVT share, channel widths, the skew through
the hierarchy and the IR in each instance.

What is open, all at the top: setup at SS (-198.3 ps, and -88.6 ps on
`src_ready`), slew (46 pins) and capacitance (1 pin), IR on VSS (2.157%),
1,274 routing rule violations and 775 DRC markers, and flat setup and
hold; against the figures given before the take's repair (the layout of
`45e30b3` with the ECO round of `ca2e44c`), setup and flat timing are worse
(runs/armyworm_me_route10.rst). The top's Liberty views are timed with 1,109
drivers that the views' session finds no wires for. Three surviving mutants
of the top bench, which change no port for any input that the interface
allows, and two of the partition bench, which move only the end of a search
(`doc/plan.rst`). The open items stand in `signoff/pending`.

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
| `make top-eco` | one ECO round on the top's routed database with extracted wires (the register feeds balanced on them, then slew, setup and hold repair), in which only the nets that it touches, and the kept nets over the cells that it changes, are routed again, and every other net's wire is checked against the routed database |
| `make top-eco-clean` | the clean-up after the ECO route: the nets at its markers and nets that detour, with their neighbours, routed again with every other net kept; `make top-final` takes its database |
| `make handoff` | the hand-off views in `build/handoff/`, from both levels and their sign-off runs |
| `make check-floorplan`, `make check-scan-shift`, `make check-reset-x`, `make check-slvt`, `make check-channels`, `make check-flat-timing`, `make check-skew`, `make check-instance-ir` | the project's own checks |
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
