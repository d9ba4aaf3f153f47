Top around the signed-off partition: the first whole sign-off run to the end, supply pins in pieces
===================================================================================================

The top's layout of ``runs/armyworm_me_route2.rst`` held the partition of ``c7e48fd``, whose sign-off run did not
pass. This record has two top layouts. The first is that layout's routing with the final stage run again on the
views of the signed-off partition (``f3ae806``), so that its whole sign-off run could reach its end. The second is
the top rebuilt from synthesis around the same partition, with the two changes below.

The old routing with the signed-off partition's views
-----------------------------------------------------

The final stage's three scripts ran outside make on the detailed route of ``runs/armyworm_me_route2.rst`` (one
pass, 24,137 markers), with the LEF, Liberty and GDS of the partition of ``f3ae806`` (5 minutes), since the stage
stamps do not cover that trial's global route. The partition's pins are the same and its obstruction ends 0.04 um
lower, so the routing stands. Then ``signoff run signoff/armyworm_me.toml -j 6 --record``, started at 20:38:

::

    PASS  size, structure, design, equiv, bench (15 of 15), coverage, placement, crossings, gatesim (22 of 22),
          rtl, grid, mutants, parasitics, power, corners, exceptions, constrained, sdc, goals
    FAIL  macros       lef/search_partition: 2 differences from the LEF that the layout was made with: pin VSS, pin VDD
    OPEN  electrical   slew/func/SS: 1610 pins over; worst u_axil_regs/wire2834/A 2.178 ns; capacitance: 27 pins
    OPEN  slack        setup/func/SS: -0.42936 ns; hold/func/FF: -0.075316 ns, 466 endpoints
    OPEN  lvs          shorts: 1205 shorts (VDD to VSS among them); opens: 0 of 39129 nets open
    OPEN  clocks       port_skew/func/SS/clk: 0.066171 ns (at most 0.042085); slew/func/TT: 80.984 ps (at most 60)
    OPEN  ir           drop/VDD: 4.774 % (at most 2); drop/VSS: 4.7224 %
    OPEN  routing      4 of 43 items passed: 19,814 rule violations in the router's check
    OPEN  drc          3 of 24 items passed: 40,726 markers of 21 rules
    OPEN  faults       error lost_reset: patch exited with 1: 1 out of 1 hunk FAILED
    FAIL  levels       nothing fails under the pending row armyworm_me:levels: remove the row
    FAIL  record       nothing fails under the pending row armyworm_me:record: remove the row
    SIGNOFF FAIL armyworm_me (not signed off): 20 passed; failed: macros, levels, record;
          open: routing, ir, drc, lvs, slack, clocks, electrical, faults

It took 2 hours 52 minutes on 6 jobs, with 628 DRC windows. It is the first whole run of the top to reach
its verdict, and ``runs/signoff.csv`` now holds the top's figures from it. The levels check passes, since the top's
GDS holds the signed-off partition, and its pending row came off, as did the record row.

The DRC markers are mostly two rules. V6.S.1-2-3 gives 29,376, nearly all 34 nm gaps between the cuts of the grid's
stacked vias from the M2 rails to the M7 straps, whose V6 arrays stand at a 66 nm pitch. The grid set a cut pitch
for its M6 to M7 and M8 to M9 connections but not for this stack. A trial of ``pdn.tcl`` with ``-cut_pitch {0.078
0.078}`` on the stack gave every array in it a 78 nm pitch (a 46 nm gap) and left the via count as it was, and
the next build of the top takes it. M5.AUX.3 (M5 may not bend) gives 9,440, in the spine under the inner corner,
where the router's markers also gather.

The fault check could not plant its fault in ``rtl/result_collector.sv``, since the patch predates the collector's
reset register. It was rebased (``tests/faults/reset_x_lost_reset.patch``), and ``signoff run --only faults``
then passed both planted faults.

Flat timing and skew through the hierarchy on the same views (``make check-flat-timing check-skew``)::

    SS func   setup -429.4 ps (181 endpoints), hold -69.1 ps (536)
    SS shift  hold -69.1 ps
    FF func   setup -199.5 ps (1 endpoint), hold -75.3 ps (859)
    FF shift  hold -75.3 ps
    skew      184.0 ps (at most 100): the top's own registers 748.0 to 930.6 ps, each partition's 127.0 ps

The worst setup path is the ``clk`` to ``axil_clk`` crossing of the earlier runs. Its data passes two repeaters,
``u_axil_regs/wire2835`` and ``wire2834``, and the wire between them carries 85.8 fF, so the second one's input
slews at 2,178 ps and the stage takes 968.9 ps. That is a detour of the overflowing global route, not logic.

Static IR at the partitions
---------------------------

Sign-off read 4.77% on VDD and 4.72% on VSS, the worst point of each at the centre of a partition. Its current file
shows why. Each of partition 5's 21 VDD straps carries its share of the partition's current out of one node in its
middle, at x 313.725 um::

    M6,306.4500,67.9770,M6,313.7250,67.9770,1.916e-03
    M6,313.7250,67.9770,M6,317.2500,67.9770,3.122e-03
    42 segments out of the column, 112.0 mA in all (78.4 mW at 0.7 V)

The solver feeds a hardened block at the middle of each of its supply pin shapes, and the abstract drew each M6
strap as one shape across the partition's width. So the whole current entered the top's grid along one column,
where the partition's cells draw it along the straps' whole length. ``runs/armyworm_me_ir_early.rst`` had found
the same on the placed top (3.31% as written, 0.38% with the straps in pieces). The partition's abstract now gives
each M6 supply strap as 5.4 um pieces that abut (``flow/search_partition/abstract.tcl``), so the metal is the same.
The top's grid was built again from a floorplan with the split LEF, and its 103,850 vias matched the grid from the
unsplit LEF box for box.

The whole run above had read its LEF while the abstract was rewritten with the pieces, so its macros check failed on
the supply pins (the layout holds the earlier master). That fail is the run's, not the design's.

The rebuilt top
---------------

``make top-cts`` then ``make top-route-global`` ran from synthesis with the new abstract (commit ``4cd6db6``), 8
threads. The global route holds back 5% of M6 in place of 25%, since in the route of ``runs/armyworm_me_route2.rst``
748 of the 1,490 gcells over capacity were horizontal gcells beside the spine with a capacity of three.

Clock tree (``cts.log``)::

    partition insertion delay at SS 204.3 to 340.6 ps          (c7e48fd: 204.9 to 295.1 ps)
    clk skew through the hierarchy, nominal 129.0 ps, derated 223.7 ps
    clk registers 5792, midway 737.5 to 824.3 ps
    SS setup WNS -47.0 ps, hold WNS -22.4 ps; FF setup +118.7 ps, hold -13.3 ps (after repair)
    cells, hold repair: 2846

The skew through the hierarchy rose from 65.8 ps because the signed-off partition's own clock spread had grown to
121 ps. ``runs/search_partition_route5.rst`` finds the cause in the partition's clock tree and halves it, but this
top was built around the partition of ``f3ae806``.

Global route (1 hour 48 minutes)::

    non-default rules cleared on 193 clock nets
    clock trunk: 44 nets routed first, the longest against its span 1.22 times (clk_row_2_net)
    route_congestion.rpt: 1,851 gcells over capacity, 2,036 of overflow (1,413 horizontal, 623 vertical)

The change to M6 did not help. 810 horizontal gcells still had a capacity of three, so those three tracks were not
set by M6's adjustment. By place, 1,667 of the overflow lies at y 240 to 360 um, under the inner corner, on both
sides of the spine. The placement explains that part of the picture. The spine's cells fill 57 to 77% of its rows
at y 300 to 360 um after placement and 61 to 86% after the clock tree (``u_dispatcher``, 2,275 cells,
``u_axil_regs``, 924, ``u_collector``, 494, and 611 repeaters in the 12 x 72 um stretch), while every bus from the
corner to the five lower partition rows passes there. The builds of ``c7e48fd`` and of this record have the same
profile, so it does not explain the rise from the 160 of ``runs/armyworm_me_route.rst``, which remains open.

.. image:: armyworm_me_route3_congestion.png
   :width: 300

*The global route's worst layer in each gcell: the dark patch under the inner corner is the densest stretch of the
spine.*

Detailed route, two passes (``TOP_DROUTE_PASSES = 1``, 10 threads, 1 hour 8 minutes)::

    [INFO DRT-0199]   Number of violations = 25487.
    [INFO DRT-0199]   Number of violations = 9223.
    unrouted nets 0

Of the 9,223 markers, 8,141 lie in the spine and 4,946 of those at y 300 to 360 um, under the inner corner, with
1,117 more at the corner itself. By type, 3,934 are end-of-line keep-outs, 2,269 shorts and 1,029 metal spacing.

.. image:: armyworm_me_route3_violations.png
   :width: 300

*Router markers after two passes: the spine under the inner corner.*

The final stage then ran in make (fill, the final database with the split LEF, GDS, extraction). Flat timing and
skew through the hierarchy on its netlist and parasitics with the partition of ``f3ae806``::

    SS func   setup -1,014.0 ps (795 endpoints), hold -573.6 ps (736)
    SS shift  hold -573.6 ps
    FF func   setup -418.2 ps (22 endpoints), hold -534.1 ps (997)
    FF shift  hold -534.1 ps
    skew      692.3 ps (at most 100): the top's own registers 775.7 to 1,445.8 ps, each partition's 127.0 ps

Both worst paths run through nets that the global route sent round the corner. The worst setup path has an
``AND4x1`` in ``u_dispatcher`` driving 93.5 fF (999.7 ps of slew), and the worst hold path's capture clock passes
``u_dispatcher/u_root_gate/wire4558``, which drives 84.2 fF into the root clock gate, so that the gate's output
takes 546.8 ps. The trunk is routed first and keeps to its span, but the register trees below the taps are routed
with the signals. The next global route should route every clock net first.

Sign-off run without DRC (``signoff run ... -j 12 --only`` every layout and timing check but drc, bench, coverage,
mutants, gatesim and rtl, which the whole run above covers on the same RTL; separate output folder)::

    PASS  size, structure, equiv, placement, grid, macros, power, parasitics, corners, constrained, exceptions, sdc
    OPEN  electrical   slew/func/SS: 1651 pins over; worst u_dispatcher/_6361_/B 2.528 ns; capacitance: 28 pins
    OPEN  slack        setup/func/SS: -1.014 ns, 883 endpoints; hold/func/SS: -0.57356 ns; hold/func/FF: -0.53405 ns;
                       output_setup/func/SS: -0.18212 ns; output_hold/func/FF: -0.003026 ns
    OPEN  lvs          shorts: 267 shorts (VDD to VSS among them)
    OPEN  clocks       port_skew/func/SS/clk: 0.097778 ns (at most 0.042085); slew/func/TT: 70.98 ps (at most 60)
    OPEN  ir           drop/VDD: 2.451 % at u_dispatcher/u_root_gate/wire4558 (202.554, 316.98)
                       drop/VSS: 2.9524 % at clkbuf_leaf_19_clk_row_2_net_regs (207.792, 0.27)
    OPEN  routing      4 of 40 items passed: 8,970 rule violations in the router's check
    PASS  levels       1 of 1 items passed
    SIGNOFF PARTIAL armyworm_me (not signed off): 13 passed; open: routing, ir, lvs, slack, clocks, electrical

The run took 1 hour 10 minutes.
The macros check passes with the split LEF. With the supply pins in pieces the partitions read 0.55% on VDD and
0.57% on VSS at worst (sign-off's voltage files), against 4.77% before, so the abstract was the cause there. The
top's own cells are now the worst: the spine's rows at y 317 um and its foot at the south edge, which the one
narrow M7 strap pair of the spine feeds. That needs more strap in the spine. The rebuilt top is worse than the earlier routing in setup, hold and skew, and better in LVS shorts
(267 against 1,205) and IR.

Placement trials
----------------

Two placements of the same scan database, 3 threads each, tested ways to thin the spine under the corner. With a
target density of 0.5 in place of 0.6, the spine's rows at y 300 to 360 um were 53 to 71% full against 57 to 77%,
and setup after placement repair was -30.4 ps against -67.5 ps; other stretches of the spine filled up instead
(250 to 270 um, 59 to 69%). A partial placement blockage of 40% over the spine from the south margin to the
corner (``odb::dbBlockage`` with a maximum density) had not finished its placement after 50 minutes and was stopped. Neither
has been routed.

Not run on the rebuilt top: DRC, the benches, coverage, mutants, gate-level simulation and the whole run with
``--record``.

