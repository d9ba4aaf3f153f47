Runs
====

Each row is a run that decided something, with its record beside this file. Timing is setup and hold slack at SS
from the flow's own timer, before sign-off. Runs of the top use the partition's abstract from its placed database,
so their figures are estimates.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``search_partition_place``
     - partition
     - placement, ideal clocks, CANDIDATES 8 (first)
     - -329 ps
     - -146,180 ps
     -
     -
     - not run
     - 29,070 cells synthesized
   * - ``search_partition_place``
     - partition
     - placement, ideal clocks, CANDIDATES 6, setup repair
     - +1.1 ps
     - 0
     -
     -
     - not run
     - 24,773 cells placed, 50.2% of a 199.0 x 111.0 um core
   * - ``search_partition_cts``
     - partition
     - clock tree, setup and hold repair
     - +10.4 ps
     - 0
     - +12.7 ps SS, +7.2 ps FF
     -
     - not run
     - 29,716 cells, 52.3% utilization
   * - ``armyworm_me_floorplan``
     - top
     - floorplan and grid
     -
     -
     -
     -
     - not run
     - die 426.300 x 722.780 um (L 231,091 um2); top cells 3,718 um2
   * - ``armyworm_me_place``, first abstract
     - top
     - placement, ideal clocks
     - -28 ps
     - -159 ps
     - +5.4 ps
     -
     - not run
     - 30,454 top cells, 4,551 um2
   * - ``armyworm_me_place``, latest abstract
     - top
     - placement, ideal clocks
     - -338 ps (partition model)
     - -7,481 ps
     - -462 ps (partition model)
     -
     - not run
     - 30,574 top cells, 4,515 um2
   * - ``armyworm_me_groute``
     - top
     - global route (CUGR)
     - -5,675 ps (detours)
     - -578,639 ps
     - -462 ps
     - 115,042
     - not run
     - as placed
   * - ``armyworm_me_ir_early``
     - top
     - early static IR on the placement
     -
     -
     -
     -
     - not run
     - worst drop 0.49% (spread view), 3.31% (abstract as written)
   * - ``armyworm_me_groute``
     - top
     - global route, one spine stage per row
     - -36.6 ps (placed)
     - -342 ps (placed)
     - +11.5 ps
     - 37,567
     - not run
     - as placed
   * - ``armyworm_me_scan``
     - top
     - scan stitching of the top's chains, placement
     - -76.4 ps
     - -1,059 ps
     - +33.7 ps
     -
     - not run
     - 5,545 clk and 595 axil_clk scan flops
   * - ``armyworm_me_srcport``
     - top
     - placement with the source port's registers at the pins (not kept)
     - -472 ps
     - -1,217 ps
     - +37.0 ps
     -
     - not run
     - as placed
   * - ``armyworm_me_srcport``
     - top
     - placement, source pin stage and queue, before the reset registers
     - -329.8 ps
     - -9,612 ps
     - +13.6 ps
     -
     - not run
     - as placed
   * - ``armyworm_me_srcport``
     - top
     - placement, pin stage held at the pins, a reset register per unit (``d9a40a9``)
     - -20.7 ps
     - -54 ps
     - +10.9 ps
     -
     - not run
     - 25,422 top cells, 6,374 flops
   * - ``armyworm_me_groute``
     - top
     - global route of ``d9a40a9``; and with 12 um gaps
     - -4,968 ps; -3,554 ps (detours)
     -
     -
     - 54,755; 53,364
     - not run
     - as placed
   * - ``armyworm_me_cts``
     - top
     - clock tree, setup and hold repair at SS (``d193d27``)
     - -45.0 ps
     - -106 ps
     - +9.4 ps SS, FF not repaired
     -
     - not run
     - 1,696 tree cells, 2,827 hold buffers
   * - ``armyworm_me_groute``
     - top
     - stage registers at their pins, M7 adjustment 0.10 (``0eb1729``)
     - -14.5 ps (placed)
     - -14.5 ps (placed)
     - +10.8 ps
     - 31,086
     - not run
     - 25,417 top cells, 6,391 flops
   * - ``search_partition_route``
     - partition
     - global route and repair; detailed route stopped in pass 3
     - +8.4 ps (global route)
     - 0
     - +17.7 ps SS, +9.9 ps FF
     - 0
     - 1,665 after pass 2
     - 26.2% of routing capacity
   * - ``armyworm_me_cts``
     - top
     - clock tree at SS and FF, row trees, placement of ``0eb1729`` (``aba8bdb``)
     - +5.9 ps
     - 0
     - +10.2 ps SS, +2.8 ps FF
     -
     - not run
     - 1,998 tree cells, 5,810 hold buffers
   * - ``search_partition_route``
     - partition
     - routed, filled, GDS and extracted views (``4bce1b9``)
     - -5.4 ps (extracted, SS)
     - -39.8 ps
     - +16.5 ps SS, +2.8 ps FF
     - 0
     - 0 (router)
     - 30,144 cells, 52.5% utilization
   * - ``search_partition_signoff``
     - partition
     - first whole sign-off run, stopped before DRC (``91e1528``)
     - -11.7 ps (SS)
     - -39.8 ps
     - met
     - 0
     - not reached
     - IR 0.92% VDD, 0.73% VSS
   * - ``armyworm_me_groute``
     - top
     - M6 open over the partitions' port bands, trial abstract (commit ``addb176``'s partition flow)
     - -14.5 ps (placed)
     - -14.5 ps (placed)
     - +10.8 ps
     - 9,923
     - not run
     - as placed
   * - ``armyworm_me_groute``
     - top
     - clock tree and routing trial on that placement; detailed route stopped before pass 4
     - +4.6 ps (tree); -2,004 ps (global route, detours)
     - 0 (tree)
     - +10.2 ps SS, +2.1 ps FF (tree)
     - 13,715
     - not reached
     - 6,155 hold buffers
   * - ``search_partition_reroute``
     - partition
     - grid at the row ends, M6 port band, routed, threshold-swap ECO, filled, GDS (``1a73dab``)
     - -7.95 ps (extracted, SS)
     -
     - -6.83 ps SS, -8.98 ps FF
     - 0
     - 0 (router)
     - 29,751 cells, 52.3% utilization, 236 slew misses
   * - ``search_partition_signoff2``
     - partition
     - two whole sign-off runs of the rerouted partition; run B with the router's patches kept (``1e2e8b1``)
     - +1.5 ps (sign-off)
     -
     - -9.0 ps FF, -6.8 ps SS
     - 0
     - passes (51 of 252 windows)
     - 24 checks pass; IR 0.26%; 235 slew misses
   * - ``armyworm_me_route``
     - top
     - FastRoute global route (trial database, then the flow; the M6 move credited here had no effect)
     - -206 ps (global route; two detoured trunk segments)
     -
     - -246 ps FF (global route)
     - 181 (trial), 146 (flow)
     - not run
     - clock tree: 97.9 ps nominal skew at SS, setup +2.0 ps, hold +10.2 ps SS, -1.1 ps FF
   * - ``search_partition_route3``
     - partition
     - routed with slew and hold repaired at the global route, ECO with hold swaps, whole sign-off run
     - +1.7 ps (sign-off)
     -
     - -9.6 ps FF, 41 endpoints
     - 0
     - passes (51 of 252 windows)
     - 26 checks pass; 4 slew misses; clock slew 82.3 ps on 3 pins (fails)
   * - ``armyworm_me_route`` (trunk first, detailed route, final stage)
     - top
     - global route with the trunk first, detailed route of two passes (database lost) and of one pass, fill, GDS,
       extraction (``536a061``, ``509c322``)
     - +58.5 ps (flow's extraction)
     -
     - -130.1 ps SS, -124.9 ps FF (clk to axil_clk crossings)
     - 160
     - 27,085 router markers after one pass, 8,208 after two
     - 1,350,089 instances with fill
   * - ``search_partition_cts2``
     - partition
     - clock tree with its outliers placed (``5f9b190``); routing stage stopped in an incremental global route
     - +10.1 ps (placement parasitics, after repair)
     -
     - -66.6 ps FF before repair, 3,790 hold buffers
     -
     - not run
     - 52.2% utilization after the clock tree
   * - ``search_partition_route4``
     - partition
     - clock tree with its outliers placed, hold with delay cells, the repaired database routed again in a fresh
       session, ECO, whole sign-off run (``c7e48fd``)
     - +5.4 ps (sign-off)
     - 0
     - -1.0 ps FF, 1 endpoint
     - 0
     - passes
     - 26 checks pass; slew 327.1 ps on 2 pins of one net; clock slew passes
   * - ``search_partition_route4``, second run
     - partition
     - as above, with slew repaired after hold, a 12 ps ECO hold margin and the RTL change (``e40c08c``)
     - +1.1 ps (sign-off)
     -
     - +3.4 ps (met at every corner)
     - 0
     - not judged: its klayout was stopped with the top's DRC
     - 27 checks pass; slew over on 26 pins at SS (350.9 ps), one 104-load net
   * - ``armyworm_me_route2``
     - top
     - clean build, clocks held to M4 to M7, rules cleared (trial), one detailed pass, final stage, first whole
       sign-off run (``3298d89``)
     - -429.4 ps (sign-off)
     -
     - -41.6 ps SS, -75.3 ps FF
     - 1,636
     - 24,137 router markers after one pass; sign-off DRC not reported when landed
     - slew over on 1,636 pins, 1,204 LVS shorts, IR 4.77%
   * - ``search_partition_route4``, third run
     - partition
     - as above, slew repaired with a 20% margin (``f3ae806``); whole sign-off run
     - +0.4 ps (sign-off)
     - 0
     - +0.2 ps (every corner)
     - 0
     - passes
     - SIGNOFF PASS, 29 checks; IR 0.26%, 51.8% utilization
   * - ``search_partition_route5``
     - partition
     - clock tree with the gated roots beside their gates, routing, ECO, whole sign-off run (``f139b0f``)
     - +3.6 ps (sign-off)
     - 0
     - +1.8 ps (every corner)
     - 0
     - passes
     - SIGNOFF PASS, 29 checks; clock skew 60.0 ps (120.8 before)
   * - ``armyworm_me_route3``
     - top
     - routing of ``3298d89`` (one detailed pass) with the partition views of ``f3ae806``; whole sign-off run to its
       verdict
     - -429.4 ps (sign-off)
     -
     - -41.6 ps SS, -75.3 ps FF
     - 1,636
     - 40,726 DRC markers, 19,814 router rule violations
     - SIGNOFF FAIL, 20 checks pass (levels among them); 1,205 LVS shorts, IR 4.77%
   * - ``armyworm_me_route3``, rebuilt top
     - top
     - rebuilt from synthesis around ``f3ae806`` with the supply pins in pieces (``4cd6db6``), two detailed passes,
       sign-off without DRC
     - -1,014.0 ps (sign-off)
     -
     - -573.6 ps SS, -534.1 ps FF
     - 2,036
     - 9,223 router markers after two passes; sign-off DRC not run
     - 267 LVS shorts, IR 2.95% (partitions 0.57%), skew through the hierarchy 692.3 ps
   * - ``armyworm_me_route4``
     - top
     - rebuilt around ``f139b0f`` with the spine under the inner corner placed again with it blocked and every
       clock net routed first (``7d17a68``), eight detailed passes; whole sign-off run
     - -175.6 ps (sign-off)
     - -1,001 ps (34 endpoints)
     - -41.6 ps SS, -65.0 ps FF
     - 0
     - 22 router markers after eight passes; DRC clean on 628 sampled windows
     - 1 LVS short, IR met (1.43% VDD, 1.35% VSS), skew through the hierarchy 137.7 ps
   * - ``armyworm_me_route5``
     - top
     - rebuilt from an empty build folder at ``90851e1``: repair at the first global route, clock nets on M4 to M7,
       one ECO round on the extracted wires that routes every net again; whole sign-off run
     - -99.8 ps (sign-off)
     - -374 ps (19 endpoints)
     - met at every corner (sign-off); flat -38.9 ps SS, -23.3 ps FF
     - 6 gcells, one track each
     - 25 router markers after the ECO round's eight passes; DRC clean on 628 sampled windows
     - 3 LVS shorts, IR met (1.36% VDD, 1.40% VSS), skew through the hierarchy 128.9 ps
   * - ``armyworm_me_route6``
     - top
     - the ECO round on the routed database of ``90851e1`` run again with parasitics for its changed nets
       (``99063c1``, sign-off stopped after its timing checks) and with a clock step that balances the register
       feeds on the extracted wires (``e9df361``); whole sign-off run of the second
     - -66.0 ps (sign-off)
     - -900 ps (19 endpoints)
     - -8.1 ps FF (5 endpoints, sign-off); flat -3.8 ps SS, -12.9 ps FF
     - 6 gcells, one track each (the global route of ``90851e1``)
     - 19 router markers after the ECO round's eight passes; DRC clean on 628 sampled windows
     - 2 LVS shorts, clock checks met, IR met (1.35% VDD, 1.45% VSS), skew through the hierarchy 125.1 ps
   * - ``armyworm_me_route7``
     - top
     - rebuilt from the grid (stacks two cuts wide, scan enable tree, reset trees after placement) to the detailed
       route (``85efae3``), then the ECO round that keeps untouched wires (``cc8b7e7``); no sign-off run
     - -87.1 ps (the ECO round's timer after its repairs)
     - -2,955 ps
     - +10.7 ps SS, -9.9 ps FF (the ECO round's timer)
     - none at either global route
     - 0 router markers after the route stage's eight passes
     - clk register spread 72.8 ps midway after the clock step (123.8 before); 94 detoured nets (140)
   * - ``armyworm_me_route8``
     - top
     - rebuilt from the grid with an M7 pair at each column's outer edge and the port buffers back (``45e30b3``),
       then the ECO round that extracts apart and keeps the router's patches (``ca2e44c``)
     - -58.5 ps (sign-off; -38.3 ps on the ECO round's timer)
     - -108 ps (sign-off, 8 endpoints)
     - -17.1 ps FF, met at SS (sign-off)
     - not read in this build's logs (no congestion report kept)
     - 0 router markers after the route stage's eight passes
     - 2 LVS shorts, clock slew 62.9 ps at TT, 39 slew pins; skew through the hierarchy 107.7 ps; partition IR fed at
       the top's vias 0.397%
   * - ``armyworm_me_route9``
     - both
     - both levels from an empty build: the set copied at the take's edge (``abeb643``), ``scan_en`` timed in the
       flow and in shift mode (``a81d432``), the ECO round without buffer removal (``5b042d3``); partition SIGNOFF
       PASS again (``b47b42f``)
     - -122.3 ps (sign-off; -136.7 ps on the ECO round's timer)
     - -4,234 ps (sign-off, 83 endpoints)
     - -18.3 ps SS, -17.3 ps FF (sign-off)
     - not read in this build's logs
     - 0 router markers after the route stage, 7 after the ECO route; 987 routing rule violations and 630 DRC
       markers in sign-off
     - 7 LVS shorts, 20 slew pins, clock checks met, IR 1.80%/1.72%, 651.16 mW; skew through the hierarchy
       112.0 ps; top scan shift wrong on chain 33
   * - ``armyworm_me_route10``
     - top
     - sign-off: the take on a ``clk`` register (``4657fd1``), the pin stage's queue registers and the spine stage
       registers without a partition pin held with their stages (``14fc8fc``), the ECO round with a 35 ps hold
       target on port paths, and the clean-up after the ECO route
     - -198.3 ps (sign-off; -37.7 ps on the ECO round's timer, -215.6 ps at sign-off before the clean-up)
     - -25,630 ps (sign-off, 254 endpoints)
     - met at every corner (sign-off, +28.1 ps SS, +4.8 ps FF)
     - no overflow at the second global route
     - 0 router markers after the route stage, 9 after the ECO route, 0 after the clean-up; 1,274 routing rule
       violations and 775 DRC markers in sign-off
     - no LVS short, 46 slew pins, 1 capacitance pin, clock checks met, IR 1.47%/2.157%; skew through the hierarchy
       93.3 ps; top scan shift right on every chain

``signoff.csv`` beside this file is written by ``signoff run --record`` (the partition's whole run
of ``armyworm_me_route9`` and the top's whole run of ``armyworm_me_route10``), not by hand.
