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
(8 partitions, 72 SRAMs) and placed, and the partition has its clock tree.
Routing, GDS and the full `signoff run` have not been made yet, so no figure
below is a sign-off figure. The partition's placement figures come from
commit `5cea1a0`, its clock tree from commit `8583fbf`, the top's global route from commit `3eef6e4`,
and the top's placement with its scan chains from commit `c04bf02`. The records in `runs/` name their
runs.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 841.7 ps, WNS >= 0 | partition after its clock tree: +10.4 ps (placement parasitics); top placed with its scan flops: -76.4 ps with ideal clocks, on the source port's handshake | runs/search_partition_cts.rst, runs/armyworm_me_scan.rst |
| Hold at SS and FF | 0 ps | partition after its clock tree: +12.7 ps at SS, +7.2 ps at FF; top not built | runs/search_partition_cts.rst |
| Uncertainty | 25 ps setup, 8 ps hold | in the SDCs of both modes | constraints/ |
| Port budgets | fetch 380, source 300, results 335, AXI4-Lite 840 ps | in the SDC through `at_mean_arrival`; not met yet at the top's `src_valid` | runs/armyworm_me_place.rst |
| Partition utilization | 53% | 50.2% placed, 52.3% after the clock tree and hold repair | `make check-floorplan`, runs/search_partition_cts.rst |
| Top channels | at most 12 um | 12 um spine and margins, 4 um gaps by construction; the first global route still overflows (37,567) | runs/armyworm_me_floorplan.rst, runs/armyworm_me_groute.rst |
| SLVT share | at most 28% a level | partition 20.2% placed, top 25.2% synthesized | runs/ |
| Clock skew through the hierarchy | 100 ps | partition registers 244 to 310 ps at SS (66 ps), SRAMs 18 to 20 ps after their mean; the top has no tree yet | runs/search_partition_cts.rst |
| Static IR at the virus power | partition 0.4%, top 2.0% | top early run 0.49% with the partition current spread along its straps, 3.31% with the abstract as written; partition not run | runs/armyworm_me_ir_early.rst |
| Search of one block, two references | 4,800 cycles | 4,335 cycles (`FIGURE search_cycles`) | partition bench, `test=virus` |
| Block rate | one per 600 cycles | 389 cycles a block (`FIGURE cycles_per_block`) | top bench, `test=virus` |
| Partition size | about 25,000 cells | 24,457 synthesized at CANDIDATES 6 (29,070 at 8) | runs/search_partition_place.rst |

What is closed: the specification (`doc/`), the reference model, the full
RTL, both self-checking benches (6 runs at the partition, 11 at the top, all
passing, with line and branch coverage and mutants passing at both levels),
constraints by mode, synthesis, floorplan, power grid, scan stitching,
placement and clock tree of the partition, the top's L floorplan, grid,
scan stitching, placement, global route and early IR run, and the project's own floorplan,
scan-shift and four-state reset checks.

What is open: the partition's routing and GDS, the top's setup at placement
(-76.4 ps, which needs the source port's handshake registered at its pins in
the RTL), the top's clock tree and routing, the spine's remaining global-route
overflow, the full sign-off at both levels, flat timing and skew through the
hierarchy, the partition's IR run, and the hand-off views. The open items
stand in `signoff/pending`.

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
| `make partition-abstract` | the partition's LEF and Liberty at SS, TT and FF, from its latest database |
| `make top-place`, `make top-groute`, `make top-ir-early` | the top's floorplan, grid, placement, global route and early IR run |
| `make check-floorplan`, `make check-scan-shift`, `make check-reset-x` | the project's own checks |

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
