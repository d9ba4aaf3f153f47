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

The design is **not signed off**: the partition is, the top is not. Both
levels were rebuilt from an empty build folder on this checkout; the figures
below come from that build, whose top layout is that of commit `5b042d3`
(runs/armyworm_me_route9.rst), unless a row names another.

**The RTL and the top's flow have changed since that layout**, and the top
has not yet been laid out and signed off with them (runs/armyworm_me_route10.rst):
the dispatcher now decides a take on a `clk` register of `PENDING` and the
register domain's reset and copies the set one edge later, so that no
register-domain signal reaches the take logic or a clock gate's enable (the
top bench, its `reset_take` run included, coverage, mutants and the
four-state reset check pass on it); placement now holds the two queue
registers into `pin_ready` and the spine stages' registers that drive no
partition pin with their stages. On the timers of that build's stages so
far, setup at SS reads +8.3 ps after the clock tree and +3.8 ps after the
first global route's repairs (-112.7 and -103.4 ps in the build of
`5b042d3`), hold +19.7 ps at SS and -19.3 ps at FF (-126.9 and -89.9 ps);
its detailed route, ECO round and sign-off have not run. The `5b042d3`
figures below therefore include the crossing from `PENDING` into the set
copy's clock gate, which the present RTL no longer has. The top's scan
shift check now gives the cell models' flop outputs 10 ps: its miss on chain
33 was a race of the zero-delay models behind the clock tree, and with the
delay every chain of the `5b042d3` netlist shifts right.

**The partition `search_partition` is signed off**: its whole `signoff run`
on commit `b47b42f` ends in SIGNOFF PASS, 29 checks, with setup +3.6 ps and
hold +1.8 ps over every corner and both modes, clock skew 60.0 ps, no router
or DRC violation, and IR 0.397% on VDD and 0.353% on VSS against 0.4%, fed
only at the 399 points a rail where the top's M7 straps via down onto its M6
pins. Shift mode now times `scan_en` (setup +7.17 ns at SS, hold met).

**The top** was built from synthesis with the dispatcher's set copy at the
take's edge (`abeb643`), `scan_en` timed by its flow and in shift mode
(`4cef193`, `a81d432`) and the ECO round of `5b042d3`. The route stage ended
with no router marker, and the ECO round's route left 7, with every kept
net's wire as routed. Its whole sign-off run on this layout reads setup
-122.3 ps at SS (83 endpoints, `src_valid` into a dispatcher port register,
and `PENDING` into the set copy's clock gate at -49.3 ps), hold -18.3 ps at
SS and -17.3 ps at FF (1 and 4 endpoints), slew over 320 ps on 20 pins, 7 LVS
shorts at the ECO route's markers, and a crossings failure in shift mode for
want of an entry for the reset pins, which test mode bypasses (the entry is
now in `signoff/armyworm_me.toml`, and the check passes with it when run alone). The clock
checks now pass (clock slew and port-register skew), IR reads 1.80% on VDD
and 1.72% on VSS against 2.0%, and `scan_en` meets setup and hold in shift
mode at SS and FF. Its routing check reads 987 rule violations (1,033 before), corner and end-of-line spacing in the spine and near the inner corner, and DRC 630 markers of the same kind in rules that stock blocks keep; their cause was not read. The project's own checks on it: flat
setup -111.4 ps and hold -37.6 ps at SS and -25.4 ps at FF
(`make check-flat-timing`), skew through the hierarchy 112.0 ps against
100 ps (`make check-skew`), SLVT 16.2% at the top and 19.8% in the partition,
17 channels of at most 12 um, IR in each partition instance 1.190% against 3% (`make check-instance-ir`), and the scan shift through the top's 35 chains with the partitions inside (`make check-scan-shift-top`) wrong on 34 of 65,662 bits, all on chain 33, on the final layout with the former zero-delay models, and right on every chain with the present check's models (a run by hand of its compile and simulation on that netlist). `make handoff` built the views from this layout and both sign-off runs.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 841.7 ps, WNS >= 0 | partition met in sign-off, +3.6 ps; top -122.3 ps in sign-off (83 endpoints) | runs/armyworm_me_route9.rst |
| Hold at SS and FF | 0 ps | partition met at every corner in both modes, +1.8 ps; top -18.3 ps at SS and -17.3 ps at FF in sign-off; flat -37.6 ps at SS and -25.4 ps at FF | runs/armyworm_me_route9.rst |
| Slew | 320 ps at SS (Liberty); clock 60 ps | partition met, clock slew 24.3 ps; top 20 pins over at SS, clock slew met, capacitance met | runs/armyworm_me_route9.rst |
| Uncertainty | 25 ps setup, 8 ps hold | in the SDCs of both modes | constraints/ |
| Port budgets | fetch 380, source 300, results 335, AXI4-Lite 840 ps | in the SDC through `at_mean_arrival`; port-register skew met in sign-off | runs/armyworm_me_route9.rst |
| Partition utilization | 53% | 51.8% routed (sign-off's figure) | runs/search_partition_route5.rst |
| Top channels | at most 12 um | 17 channels, none over 12.0 um (`make check-channels`) | runs/armyworm_me_route9.rst |
| SLVT share | at most 28% a level | partition 19.8%, top 16.2% (`make check-slvt`) | runs/armyworm_me_route9.rst |
| Clock skew through the hierarchy | 100 ps | over: 112.0 ps at SS (`make check-skew`; the top's registers 895.8 to 971.6 ps, the partitions' 859.6 to 957.3 ps) | runs/armyworm_me_route9.rst |
| Static IR at the virus power | partition 0.4%, top 2.0% | partition 0.397% on VDD and 0.353% on VSS, fed at the top's vias; top 1.80% on VDD and 1.72% on VSS | runs/armyworm_me_route9.rst |
| Search of one block, two references | 4,800 cycles | 4,335 cycles (`FIGURE search_cycles`) | partition bench, `test=virus` |
| Block rate | one per 600 cycles | 389 cycles a block (`FIGURE cycles_per_block`) | top bench, `test=virus` |
| Partition size | about 25,000 cells | 24,427 synthesized at CANDIDATES 6 | runs/search_partition_place.rst |

What is closed: the specification (`doc/`), the reference model, the full
RTL, both self-checking benches (with line and branch coverage and mutants
passing at both levels, and assertions behind every timing exception inside
one clock), constraints by mode, synthesis, floorplan, power grid, scan
stitching, placement and clock tree of both levels, the whole partition to
its signed-off layout and views, the top's route and ECO round, and the
project's own checks: floorplan and scan targets, the partition's scan shift,
four-state reset, SLVT share, channel widths and the IR in each instance.

What is open, all at the top: the layout and sign-off of the present RTL
and flow; on the layout of `5b042d3`, setup at SS (-122.3 ps) and hold (-18.3 ps at
SS, -17.3 ps at FF), slew (20 pins), 7 LVS shorts, 987 routing rule violations and 630 DRC markers, the skew
through the hierarchy (112.0 ps), flat timing, and the sign-off's crossings
check in shift mode until its run with the new entry lands in a whole run.
Three surviving mutants of the top bench, which change no port for any input
that the interface allows, and two of the partition bench, which move only
the end of a search (`doc/plan.rst`). The open items stand in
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
