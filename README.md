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
(8 partitions, 72 SRAMs), placed within 5% of the clock period at SS with their
scan flops, and given clock trees. The partition is routed to GDS with
its views (setup -5.4 ps at SS after extraction), the top is globally routed
but overflows in its spine, and the partition's first whole `signoff run` passed 21
checks before the session ended, with setup, slew and IR misses
(runs/search_partition_signoff.rst), so no figure below
is a sign-off figure. The RTL is frozen at commit `0eb1729`. Figures come
from the commits named in the table and in the records in `runs/`.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 841.7 ps, WNS >= 0 | partition after its clock tree +10.4 ps (`8583fbf`); top placed with its scan flops -14.5 ps, only on a test-mode bypass path (`0eb1729`); top after its clock tree +5.9 ps (`aba8bdb`); all with placement parasitics | runs/search_partition_cts.rst, runs/armyworm_me_groute.rst, runs/armyworm_me_cts.rst |
| Hold at SS and FF | 0 ps | partition +12.7 ps SS, +7.2 ps FF; top +10.2 ps SS, +2.8 ps FF (same runs) | runs/search_partition_cts.rst, runs/armyworm_me_cts.rst |
| Uncertainty | 25 ps setup, 8 ps hold | in the SDCs of both modes | constraints/ |
| Port budgets | fetch 380, source 300, results 335, AXI4-Lite 840 ps | in the SDC through `at_mean_arrival`, met at placement | runs/armyworm_me_srcport.rst |
| Partition utilization | 53% | 52.3% after the clock tree and hold repair | `make check-floorplan`, runs/search_partition_cts.rst |
| Top channels | at most 12 um | 17 channels, none over 12.0 um (`make check-channels`); the spine's global route overflows by 31,086 | runs/armyworm_me_groute.rst |
| SLVT share | at most 28% a level | partition 17.4%, top 18.7% after their clock trees (`make check-slvt`) | scripts/check_slvt.tcl |
| Clock skew through the hierarchy | 100 ps | top tree 83.8 ps nominal at SS, 81.8 ps at FF, against the partition model (`aba8bdb`); 152.9 ps in a trial of the flat check on the earlier clock-tree databases | runs/armyworm_me_cts.rst |
| Static IR at the virus power | partition 0.4%, top 2.0% | partition 0.92% VDD and 0.73% VSS in its first sign-off run (`91e1528`, over); top early run 0.40% at the partitions and 0.60% at the worst cell (`d9a40a9`) | runs/armyworm_me_ir_early.rst |
| Search of one block, two references | 4,800 cycles | 4,335 cycles (`FIGURE search_cycles`) | partition bench, `test=virus` |
| Block rate | one per 600 cycles | 389 cycles a block (`FIGURE cycles_per_block`) | top bench, `test=virus` |
| Partition size | about 25,000 cells | 24,457 synthesized at CANDIDATES 6 (29,070 at 8) | runs/search_partition_place.rst |

What is closed: the specification (`doc/`), the reference model, the full
RTL, both self-checking benches (6 runs at the partition, 11 at the top, all
passing, with line and branch coverage and mutants passing at both levels),
constraints by mode, synthesis, floorplan, power grid, scan stitching,
placement and clock tree of both levels, the top's global route and early IR
run, and the project's own checks: floorplan and scan targets, scan shift,
four-state reset, SLVT share and channel widths.

What is open: the partition's last 5.4 ps of setup and 57 slew misses after
extraction (an ECO), its sign-off and IR runs; the top's spine overflow (review finding R1), which blocks its detailed
routing; a 268 um clock feed without repeaters in the top's tree; the full sign-off at
both levels; flat timing and skew through the hierarchy on routed views; and
`make handoff`. The open items stand in `signoff/pending`.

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
| `make partition-route`, `make partition-final` | routing with repair, then fill, GDS, netlist and parasitics |
| `make partition-abstract` | the partition's LEF, SDC and Liberty at SS, TT and FF, from its latest database |
| `make top-place`, `make top-cts`, `make top-groute`, `make top-ir-early` | the top's floorplan, grid, scan, placement, clock tree, global route and early IR run |
| `make check-floorplan`, `make check-scan-shift`, `make check-reset-x`, `make check-slvt`, `make check-channels`, `make check-flat-timing`, `make check-skew` | the project's own checks |
| `make signoff` | every level as far as its flow goes, `signoff run` at each level, and the own checks |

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
