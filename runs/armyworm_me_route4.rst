Top around the partition of f139b0f: the spine under the inner corner cleared, clock nets routed first
======================================================================================================

The top rebuilt from synthesis around the signed-off partition of ``f139b0f`` (``make top-route-global``, 8
threads), with four changes against ``runs/armyworm_me_route3.rst``:

- Placement (``flow/armyworm_me/place.tcl``): after the first global placement, every cell in the spine beside
  the partitions just south of the inner corner (x 201.15 to 213.15 um, y 246.288 to 361.39 um) that is not the
  stage logic of that row is placed again, with the stretch blocked, by a second Nesterov placement from where the
  first left the cells. The block comes off before repair, so repeaters and hold buffers may still stand there.
- Global route (``flow/armyworm_me/fastroute.tcl``): every net of the clock type is routed before the signals,
  not only the scripted trunk.
- Floorplan: the rows start three site heights above the south edge, so that the first VSS rail lies clear of
  the south edge's 0.5 um M5 pins. With the rows one site in, the grid had left that rail without via stacks
  over the 96 um of pins round the spine's foot, where the last sign-off run read 2.95% of VSS drop.
- Grid: the spine's M7 strap pair is 0.288 um wide in place of 0.16, and the rails' via stacks to M7 have the
  78 nm cut pitch of ``53345c1``.

Placement
---------

``place.log``::

    spine stretch x 201.150 to 213.150 um, y 246.288 to 361.390 um: 622 stage cells kept,
        863 other cells placed again, 398 left in it
    Design area 187149 um^2 61% utilization.
    worst slack max -23.49, min 10.86 (ideal clocks)

The second placement is not strict: 398 of the 863 cells stayed in the stretch. The cells there fell from
707.7 um2 (the build of ``c7e48fd``, same profile as ``runs/armyworm_me_route3.rst``) to 472.8 um2 in its 1,381 um2
of rows; ``u_axil_regs`` from 137.7 to 15.1 um2 and ``u_predictor`` from 17.8 to 0.5 um2. By 10 um band of rows at
y 300 to 360 um the spine is 23 to 64% full after placement and 24 to 71% after the clock tree, against 57 to 77%
and 61 to 86% before.

.. image:: armyworm_me_route4_placed.png
   :width: 300

*The placed top, cells coloured by unit: the stretch of spine south of the inner corner now holds the stage
logic of the row beside it and little else.*

Clock tree
----------

``cts.log``::

    partition clock pins midway 288.6 to 300.7 ps, spread 12.1 ps         (at SS, final estimate)
    clk registers 5792, midway 406.7 to 452.4 ps
    clk skew through the hierarchy, nominal 69.4 ps, derated 125.4 ps     (129.0 ps nominal before)
    SS setup WNS -3.8 ps, hold WNS -2.3 ps; FF setup +145.5 ps, hold -26.5 ps
    cells, hold repair: 2327

The nominal skew through the hierarchy fell from 129.0 to 69.4 ps with the partition's own spread (60.0 ps in
its sign-off run, against 120.8 ps for ``f3ae806``).

Global route
------------

15 minutes, against 1 hour 48 minutes::

    non-default rules cleared on 191 clock nets
    clock nets routed first: 44 of the trunk and 1505 others
    clock trunk: 44 nets routed first, the longest against its span 1.24 times
    clock other: 1505 nets routed first, the longest against its span 3.16 times

FastRoute wrote no congestion report, and ``scripts/top_overflow.py`` on ``route_global.odb`` finds no gcell over
its capacity on any layer: no overflow, against 2,036. The stage had left the report of the earlier route in
place, which read as if nothing had changed; the make rule now deletes it before the route.

.. image:: armyworm_me_route4_congestion.png
   :width: 300

*The global route's worst layer in each gcell: no patch under the inner corner.*

Detailed route
--------------

``make top-route``, at most eight passes (``TOP_DROUTE_PASSES = 7``), 10 threads, 1 hour 40 minutes::

    [INFO DRT-0199]   Number of violations = 18854.
    [INFO DRT-0199]   Number of violations = 5619.
    [INFO DRT-0199]   Number of violations = 4543.
    [INFO DRT-0199]   Number of violations = 482.
    [INFO DRT-0199]   Number of violations = 111.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 22.

After the second pass, 1,611 of the 5,619 markers lay in slot 3 just north of the inner corner (x 170 to 200 um,
y 370 to 420 um), where the cells moved out of the spine now stand close together, and most of the rest along the
spine. The 22 that are left are on M3 (shorts, spacing and end-of-line keep-outs), 19 of them beside the spine's
M7 strap pair at x 206.3 to 208.0 um, the other 3 in slot 3.

.. image:: armyworm_me_route4_violations.png
   :width: 300

*The 22 router markers after eight passes.*

``make top-final`` then filled, streamed and extracted the layout (6 minutes).

Sign-off
--------

``signoff run signoff/armyworm_me.toml -j 13 --record``, started at 05:40 on the layout of this record (commit
``7d17a68``, the partition of ``f139b0f``)::

    PASS  lock, size, design, structure, bench (16 of 16), equiv, coverage, crossings, placement,
          gatesim (24 of 24), rtl, grid, mutants, macros, power, parasitics, corners, exceptions,
          constrained, sdc
    OPEN  electrical   slew/func/SS: 1347 pins over; worst u_dispatcher/g_row[0].u_fill_stage/
                       stage_data[254]$_DFF_P_/D 0.9928 ns; capacitance: 37 pins over, worst
                       u_dispatcher/g_row[1].u_fill_stage/_541_/Y 72.76 fF (at most 46.08)
    OPEN  slack        setup/func/SS: -0.17556 ns, u_dispatcher/source_partition[2] to
                       u_dispatcher/head_data[26]; 34 of 16057 endpoints
                       hold/func/SS: -0.041603 ns, src_sof to u_dispatcher/pin_sof; 7 endpoints
                       hold/func/FF: -0.064996 ns, u_dispatcher/frame_count[15] to
                       u_axil_regs/s_axil_rdata[15]; 273 endpoints
    OPEN  lvs          shorts: 1 shorts: VDD to net4407 to net4414 to net4420
    OPEN  clocks       port_skew/func/SS/clk: 0.054031 ns (at most 0.042085), 184 of 491 port registers;
                       slew/func/TT: 62.073 ps (at most 60) on 12 of 6391 pins
    FAIL  ir           nothing fails under the pending row armyworm_me:ir: remove the row
    OPEN  routing      4 of 8 items passed: Short/M3 7, Metal_Spacing/M3 13, Lef58EolKeepOut/M3 2, shorts 6
    FAIL  drc          nothing fails under the pending row armyworm_me:drc: remove the row
                       (the deck ran on 628 of the die's 3139 windows; 521738 markers lie in 20 rules
                       that stock blocks break too, and are not judged)
    PASS  levels, goals, faults (2 of 2); record: 15 figures written to runs/signoff.csv
    SIGNOFF FAIL armyworm_me (not signed off): 23 passed; failed: ir, drc;
          open: routing, lvs, slack, clocks, electrical

It took 1 hour 53 minutes on 13 jobs. DRC found no judged marker on the 628 windows it drew, so the grid's new
via pitch removed the 29,376 V6 markers of the earlier run; other windows (``--seed``) were not run.

The static drop now meets the top's 2.0%: the solver's voltage files give 1.43% on VDD (10.0 mV at a filler in the
spine at y 144 um) and 1.35% on VSS (9.4 mV at a clock buffer in the spine at y 268 um), against 2.45% and 2.95%.
The ``ir`` check fails only because its pending row is now stale, and the row is gone; so does ``drc``. At the spine's foot, where
2.95% had been read, the first VSS rail now has its via stacks.

.. image:: armyworm_me_route4_ir_vdd.png
   :width: 300

.. image:: armyworm_me_route4_ir_vss.png
   :width: 300

*Static drop on VDD and VSS at the virus power from sign-off's voltage files, against 2.0% of 0.7 V (green is
about half of it): the spine and slot 3 carry the most, no spot is near the limit.*

The setup miss is a path inside the dispatcher whose ``OA211x2`` drives 60.6 fF; the slew and capacitance misses
are the fill chain's stage-to-stage wires between rows (a row's stage drives the next row's stage about 115 um
down the spine), which the placement-parasitics repair sized for less wire than extraction finds. The hold misses
are clock balance: at FF the ``axil_clk`` registers of ``u_axil_regs`` are clocked about 150 ps after the ``clk``
registers that feed them, although the two trees were balanced at SS (mean arrivals 722.0 and 739.3 ps at the
clock tree); and the source pin registers at the south edge are clocked 180 ps after the partition register that
the source port's budget is referred to. The router's 22 markers are the LVS short and the routing check's items.
No ECO stage exists at the top yet; these are its work.

Flat timing and skew through the hierarchy
------------------------------------------

``make -k check-flat-timing check-skew`` on the final netlists and parasitics of both levels (top of this record,
partition of ``f139b0f``)::

    SS func   setup -175.6 ps (35 endpoints), hold -61.3 ps (190)
    SS shift  hold -61.3 ps
    FF func   setup +148.9 ps, hold -66.0 ps (562)
    FF shift  hold -66.0 ps
    skew      137.7 ps (at most 100), against 692.3 ps on the top of runs/armyworm_me_route3.rst

    clk arrivals (ps)                       pins  earliest    latest    spread
    top                                     5792     744.3     868.7     124.4
    g_partition[0].u_partition              3949     765.0     829.3      64.3
    g_partition[3].u_partition              3949     731.1     795.4      64.3
    (the other six partitions lie between these two)

The partitions' clock pins are within 34 ps of each other and each partition spreads 64.3 ps, so the top's own
registers set the skew: 124.4 ps from end to end, against 65 ps in the clock-tree stage's estimate. The latest are
the stage registers of the southernmost row (``u_dispatcher/g_row[0]``, 868.7 ps), at the far end of the longest
register tree from the trunk. The tree stage balances on estimated wires (M5's resistance); a balance on the
extracted clock wires, by taking padding stages out of the late branches after routing, is the next step.

Next
----

The layout routes: no global-route overflow, 22 router markers after eight passes, one LVS short, IR met. What is
left is timing and clocks, and it is the work of an ECO stage on the routed database, which the top does not yet
have: repair of the fill chain's wires and the dispatcher's setup path on extracted parasitics, hold at FF, the
clock balance above, and the 22 markers. The dense logic in slot 3 north of the corner, where most of the second
pass's markers lay, may want a lower placement density there in the next build.

Own checks on the same build: ``make check-channels`` passes (17 channels, each at most 12.0 um), and
``make check-slvt`` gives the top's final database 19.2% SLVT of 34,319 cells (at most 28%). The IR pictures above
were drawn with ``scripts/top_picture.py``, which now takes the supply as an argument (0.7 V for sign-off's
voltage files; it had assumed the early run's 0.63 V).
