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
on commit `bc41727` (the layout of `f139b0f`, rebuilt at `90851e1`) ends in
SIGNOFF PASS, 30 checks, with setup +3.6 ps and hold +1.8 ps over every
corner and both modes, clock skew 60.0 ps and no router or DRC violation
(runs/search_partition_route5.rst). Its IR run is now fed only at the 399
points a rail where the top's M7 straps via down onto its M6 pins, for the
worst-placed instance, and reads 0.397% on VDD and 0.353% on VSS against
0.4% (review finding S5, runs/armyworm_me_route8.rst).

**The top** was rebuilt from its grid stage at commit `45e30b3` with the ECO
round of `ca2e44c` (runs/armyworm_me_route8.rst). Its grid has one more M7
pair at each column's outer edge, placement puts the port buffers back after
removing the synthesis buffers, and the ECO round extracts in a session of
its own, so that the nets that it keeps keep the router's patches, routes
again the nets that it touches and the kept nets over the cells that it
changes, and checks every other net's wire against the routed database. The
route stage ended with no router marker (15,886 after the first of eight
passes). The ECO round's own timer reads setup -38.3 ps at SS and hold +10.6 ps at SS and +5.2 ps at FF after its repairs (-87.1, +10.7 and -9.9 ps on the layout of `cc8b7e7`), and its route of the 4,520 nets that it touched or freed left 4 router markers, with every kept net's wire the same as in the routed database. A sign-off run of the timing, LVS and clock groups on this layout reads setup -58.5 ps at SS (8 endpoints, inside the dispatcher), hold -17.1 ps at FF (3 endpoints) and met at SS, slew over 320 ps on 39 pins, clock slew 62.9 ps at TT against 60 ps, 2 LVS shorts (16 on `cc8b7e7`) and every port buffered (37 ports without a buffer on `cc8b7e7`); `make check-skew` reads 107.7 ps through the hierarchy against 100 ps (125.1 ps on `e9df361`) and `make check-slvt` 15.9% at the top. Its routing check reads 1,033 rule violations (25,297 on `cc8b7e7`, none of them Min Area now), mostly corner and end-of-line spacing in the spine, and DRC, IR, power, flat timing, the instance IR sums and the hand-off views were not run on it (runs/armyworm_me_route8.rst).

The partition's figures below come from its passing sign-off run, the top's
from its sign-off runs on the layouts of `cc8b7e7` and `e9df361`; the status above gives the present layout's. The RTL was frozen at commit `0eb1729`; one change since, for a
failing test, is described in `doc/plan.rst` (RTL freeze).

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 841.7 ps, WNS >= 0 | partition met in sign-off, +3.6 ps (`f139b0f`, repeated on `bc41727`); top in sign-off -6.1 ps on the layout of `cc8b7e7` (2 endpoints, `m_axi_rdata[248]` into the fetch unit) and -66.0 ps on that of `e9df361`; on the present layout (`45e30b3` with the ECO of `ca2e44c`) -58.5 ps in sign-off (8 endpoints inside the dispatcher) | runs/search_partition_route5.rst, runs/armyworm_me_route7.rst, runs/armyworm_me_route8.rst |
| Hold at SS and FF | 0 ps | partition in sign-off met at every corner in both modes, +1.8 ps; top in sign-off -7.3 ps at SS and -14.1 ps at FF on the layout of `cc8b7e7` (`src_sof` into a dispatcher port register); on the present layout met at SS and -17.1 ps at FF in sign-off (3 endpoints); flat -3.8 ps at SS and -12.9 ps at FF on `e9df361` | same records |
| Slew | 320 ps at SS (Liberty); clock 60 ps | partition in sign-off met, clock slew 24.3 ps; top in sign-off 39 pins over at SS and clock slew 62.9 ps at TT on the present layout, 10 pins and 60.5 ps on that of `cc8b7e7` (33 pins on `e9df361`), capacitance met | runs/armyworm_me_route7.rst |
| Uncertainty | 25 ps setup, 8 ps hold | in the SDCs of both modes | constraints/ |
| Port budgets | fetch 380, source 300, results 335, AXI4-Lite 840 ps | in the SDC through `at_mean_arrival`, met at placement | runs/armyworm_me_srcport.rst |
| Partition utilization | 53% | 51.8% routed (`f139b0f`, sign-off's figure) | runs/search_partition_route5.rst |
| Top channels | at most 12 um | 17 channels, none over 12.0 um (`make check-channels`, `90851e1` and `e9df361`); the global route of `7d17a68` has no overflow (2,036 on the build before), and that of `90851e1` 6 gcells of M6 one track over | runs/armyworm_me_route5.rst, runs/armyworm_me_route4.rst |
| SLVT share | at most 28% a level | partition 19.8% of 27,403 cells, top 15.9% on the present layout, 17.4% of 36,255 cells on `e9df361` (`make check-slvt`) | runs/armyworm_me_route6.rst |
| Clock skew through the hierarchy | 100 ps | over: 107.7 ps at SS on the present layout (`make check-skew`; the top's registers 782.0 to 865.5 ps, the partitions' 757.8 to 845.3 ps); 125.1 ps at SS on the layout of `e9df361`: the top's own registers span 741.1 to 823.8 ps, the partitions' 698.7 to 784.4 ps; 128.9 ps on `90851e1` | runs/armyworm_me_route6.rst |
| Static IR at the virus power | partition 0.4%, top 2.0% | partition 0.397% on VDD and 0.353% on VSS in sign-off, fed only at the top's M6-to-M7 vias (`bc41727`; 0.26% fed over its whole pins); top met in sign-off on the layout of `e9df361`, 1.35% on VDD and 1.45% on VSS | runs/armyworm_me_route8.rst, runs/armyworm_me_route6.rst |
| Search of one block, two references | 4,800 cycles | 4,335 cycles (`FIGURE search_cycles`) | partition bench, `test=virus` |
| Block rate | one per 600 cycles | 389 cycles a block (`FIGURE cycles_per_block`) | top bench, `test=virus` |
| Partition size | about 25,000 cells | 24,427 synthesized at CANDIDATES 6 since the RTL change of `doc/plan.rst` (24,457 before; 29,070 at 8) | runs/search_partition_place.rst, runs/search_partition_route4.rst |

What is closed: the specification (`doc/`), the reference model, the full
RTL, both self-checking benches (with line and branch coverage and mutants
passing at both levels, and assertions behind every timing exception inside
one clock), constraints by mode, synthesis, floorplan, power grid, scan
stitching, placement and clock tree of both levels, the whole partition to
its signed-off layout and views (SIGNOFF PASS on `bc41727`), the top's
detailed route without a router marker, an ECO round that keeps the
untouched wires as routed, and the project's own checks: floorplan and scan
targets, scan shift, four-state reset, SLVT share and channel widths. The
IR sum in each partition instance (`make check-instance-ir`) is written but
not yet run on the present layout.

What is open: sign-off of the top as now built: setup at SS (-58.5 ps), hold at FF (-17.1 ps), slew (39 pins), clock slew at TT (62.9 ps), 2 LVS shorts, 1,033 routing rule violations, the skew through the hierarchy (107.7 ps), and DRC, IR, power, flat timing (last run on `e9df361`) and the instance IR sums, not yet run on it. Three surviving mutants of the top bench, which change
no port for any input that the interface allows, and two of the partition
bench, which move only the end of a search (`doc/plan.rst`). `make handoff`
last ran on the layout of `e9df361`, so its views are not those of the
present layout. The open items stand in `signoff/pending`.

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
| `make top-eco` | one ECO round on the top's routed database with extracted wires (the register feeds balanced on them, then slew, setup and hold repair), in which only the nets that it touches, and the kept nets over the cells that it changes, are routed again, and every other net's wire is checked against the routed database; `make top-final` takes its database |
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
