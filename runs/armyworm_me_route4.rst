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
