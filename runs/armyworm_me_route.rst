Top routing: FastRoute, the clock trunk first, and the detailed route
=====================================================================

Global route of the trial clock-tree database
---------------------------------------------

The trial of ``runs/armyworm_me_groute.rst`` (section "Clock tree and routing trial on the band placement") left
13,715 of overflow in CUGR's global route of the top's clock-tree database, mostly chain hops that left the spine
through the gaps between rows, ran up the east margin and came back through the next gap. The router's gcell
figures showed the bands' M7 about 25% used and their M6 12%.

FastRoute, the router that the rest of the flow and the resizer are built around, had been set aside because it
blocks the layer above a hardened block's highest obstruction over the whole block, which took the bands' M7 away.
``flow/armyworm_me/fastroute.tcl`` was meant to move the partition's M6 obstruction out of the master in the
session's database and put the same rectangle over each instance as a top-level routing obstruction. The partition's
LEF and GDS are not changed.

**Correction** (section "The move of the M6 obstruction had no effect" below): the master's obstruction was never
removed, since a master in the database can't be edited, and FastRoute's route is the same with and without the
top-level copies. The figures of this section and the next are FastRoute's with the abstract as it is; the move
claimed here did not happen.

The trial ran on the same clock-tree database (the placed-partition abstract with M6 opened over the band by hand,
in a separate build folder), with the layer adjustments of ``route.tcl`` and 30 congestion iterations on 4
threads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1420640        180616           12.71%             0 /  0 /  0
    M3             1736289        343586           19.79%             0 /  1 /  2
    M4             1385989        162371           11.72%             1 /  0 / 12
    M5             1303030        213557           16.39%             0 /  1 /  3
    M6             1136437         85041            7.48%             2 /  0 / 159
    M7             1691740        357900           21.16%             1 /  1 /  5
    Total          8674125       1343071           15.48%             4 /  3 / 181
    [INFO GRT-0303] Global routing runtime = 01:02:03

.. list-table::
   :header-rows: 1

   * - Figure
     - CUGR, abstract's obstructions
     - FastRoute, M6 obstruction at the top
   * - Total overflow
     - 13,715
     - 181
   * - Wire length
     - 942,221 um
     - 870,188 um
   * - Runtime
     - about 3 minutes
     - 62 minutes (30 congestion iterations, 4 threads)

``scripts/top_overflow.py`` puts 154 of the 181 on M6 over the bands, mostly within 20 um of the spine at 200 to
360 um, and none in the gaps or the east margin. The detours are gone: the buses run in the spine and over the
bands (yellow in the picture; the partitions' blocked interiors are dark).

.. image:: armyworm_me_congestion_fastroute.png
   :width: 300

Clock tree with the taps padded to the latest row
-------------------------------------------------

In the same trial the two rows of spine registers at the ends of the spine stayed 17 and 75 ps later than the
partitions' registers, since neither had padding left to take out nor a trunk buffer within one segment to move
to, and the nominal skew through the hierarchy was 136.4 ps at SS. ``flow/armyworm_me/cts.tcl`` now gives every
partition tap one more padding stage in such a round, which moves the target later, and pads the other trees up to
it. The trial ran the stage on the band placement with the routed partition's views of commit ``1e2e8b1``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Taps padded
   * - Nominal clk skew through the hierarchy against the partition model, SS / FF
     - 136.4 / 101.7 ps
     - 99.0 / 95.0 ps
   * - Worst row of spine registers against the target
     - -74.7 ps
     - -5.9 ps
   * - Setup, hold at SS, hold at FF after repair (placement parasitics)
     - +4.6, +10.2, +2.1 ps
     - +2.1, +9.9, +0.9 ps
   * - Padding and hold cells
     - 706 and 6,155
     - 750 and 5,604

The nominal skew is 1 ps inside the limit, and most of it is the partition's own spread of insertion delay (209
to 271 ps nominal at SS in its model), so the routed views must confirm it.

Not run in these trials: detailed routing, extraction and sign-off of the top.

The flow's run to detailed routing
----------------------------------

``make top-route`` then ran from synthesis in the project's build folder, with the routed partition's LEF and
Liberty of commit ``1e2e8b1`` (the partition abstract before ``runs/search_partition_route3.rst``; its pins are
the same, and its M6 obstruction reaches 0.1 um higher), 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement, ideal clocks
     - setup -14.5 ps (the reset synchronizer's test bypass, as before), hold +10.8 ps
   * - Clock tree
     - taps padded 4 stages; nominal clk skew through the hierarchy 97.9 ps at SS, 95.2 ps at FF; setup +2.0 ps,
       hold +10.2 ps at SS and -1.1 ps at FF (one endpoint); 44 trunk and tap cells, 1,242 from the tree builder,
       750 padding, 5,596 hold buffers
   * - Pin access
     - 6 minutes 35 seconds
   * - Global route (FastRoute, 30 congestion iterations)
     - about an hour; 146 of overflow in 144 gcells (``route_congestion.rpt``)
   * - Timing at the global route's parasitics
     - setup -205.8 ps; hold -231.1 ps at SS and -246.3 ps at FF for clk, -112.0 ps at FF for axil_clk

The hold and setup figures come from two trunk segments that the global route sent round congestion in the spine:
``clk_south_6`` has 314 um of guides for 41 um between its buffers, and ``axil_clk_trunk_3`` 311 um. The first
loads its buffer with 46 fF and puts 116 ps into the clock of the bottom row's spine registers, whose launching
neighbours hang from the trunk higher up. Every other trunk segment has at most 2.2 times its span. The trunk
needs its tracks before the buses take them (a pre-route or a reserved track), which the flow does not do yet.

The detailed route was started on this global route and stopped in its second pass, after 1 hour 35 minutes, since
the global route was to change (next section) and the passes were too slow to end in the session::

    [INFO DRT-0199]   Number of violations = 24352.        (first pass, about 58 minutes)
    Completing 60% with 14087 violations.                  (second pass, after 36 minutes)
    elapsed time = 00:36:17, memory = 21738.91 (MB).

The partition's first pass, for comparison, left 9,996 and its second 1,521. The second pass spent 15 minutes on
each of the stretches from 10 to 20% and from 30 to 40% of its work, which is where the spine's crowded sections lie.

Clock trunk first
-----------------

FastRoute skips special nets. A trial on the flow's clock-tree database (the clock-tree stage of commit
``313ef6e``, 3 threads) therefore routed the 44 trunk, tap and feed nets alone, with every other net marked
special, and then every other net with the trunk marked special, so that the trunk's guides of the first pass
stayed in the database::

    38606 nets held back
    phase 1 took 14 s
    trunk alone: worst trunk detour 1.24 times its span (clk_registers)
    44 trunk nets held as routed
    phase 2 took 3493 s
    after the rest: worst trunk detour 1.24 times its span (clk_registers)
    signal nets without guides: 0

The second pass left 163 of overflow in 162 gcells, against 146 for the single route, and ``clk_south_6`` and
``axil_clk_trunk_3`` now run straight. An incremental route of the other nets after the trunk's was tried first and
crashed (``grt::GlobalRouter::addDirtyNet``), since the router had never held those nets. ``route.tcl`` now routes
this way (``global_route_trunk_first`` in ``fastroute.tcl``, which also fails the stage if a net with two cell pins
has no guides or a trunk net runs over twice its span). The global-route timing report is gone from the stage,
since the trunk's routes of the first pass are no longer in the router's memory. This routing stage was started in
the flow at the commit that adds it; its detailed route has not been run to the end.

The move of the M6 obstruction had no effect
--------------------------------------------

``partition_m6_to_top`` destroys the M6 box of the ``search_partition`` master and creates one top-level obstruction
per instance. A session on the flow's clock-tree database (commit ``313ef6e``) printed the master's obstructions
after the call: all 12 were still there, the M6 one included, since ``dbBox_destroy`` leaves a master's boxes alone
(a master is frozen once read). The procedure only added copies of the obstruction at the top.

Two sessions on that database then ran FastRoute's first route (no congestion iterations, 1 thread), one with the
procedure and one without::

                   with the copies          without
    M3 usage       381,970 (46,258 ovf)     381,970 (46,258 ovf)
    M7 usage       259,622 (9,941 ovf)      259,622 (9,941 ovf)
    Total          1,191,409 (72,127 ovf)   1,191,409 (72,127 ovf)
    wire length    761,673 um               761,673 um

Every layer's resources, usage and overflow are the same. The guides of the flow's single global route (commit
``313ef6e``) were also read against the partitions' M6 obstruction: no guide on M1 to M6 lies over it, so FastRoute
keeps to the obstruction as the abstract draws it, and M7 over the bands is open to it. What brought the overflow
from CUGR's 13,715 to 181 was FastRoute itself on the band-open abstract, not the move. The earlier reading that
FastRoute blocks M7 over each partition was not checked again here.

The copies are in the global-route database of this record's runs, and the final stage removes them before the final
database is written (``flow/armyworm_me/final.tcl``). The procedure was dropped from ``fastroute.tcl`` after these
runs, which makes the global-route stage run again in the next build.

The flow's run of the split routing stages
------------------------------------------

The routing stage is now two: ``route_global.tcl`` (pin access, the trunk first, then every other net; guides and
database written) and ``route.tcl`` (the detailed route on those guides, from the global route's database), so that
the detailed route can be run again without the global route. Both ran in the project's build folder from the flow's
clock-tree database (the clock-tree stage of ``313ef6e``, with the partition abstract of ``1e2e8b1``), 8 threads for
the global route.

Global route (commit ``536a061``)::

    clock trunk: 44 nets routed first, the longest against its span 1.24 times (clk_registers_net)
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_dispatcher/g_row\[0\].u_source_stage/payload_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_dispatcher\/half_clk
    route_congestion.rpt: 159 gcells over capacity, 160 of overflow

It took 2 hours 22 minutes, against 58 minutes for the second pass of the trunk-first trial, which printed no
GRT-0273. The clock-tree stage leaves 187 nets with the tree builder's non-default rules, and FastRoute disables such
a rule on a congested net and routes again; whether that loop is where the extra time went was not settled: a run of
the same stage with the 187 rules cleared was started 1 hour 50 minutes in and stopped when the flow's run ended.
Each net with two cell pins or more has guides, and no trunk segment runs over 1.24 times its span.

Ports on the track grid. The global route's pin access warned that 617 of the top's ports have no pins on the routing
grid (DRT-0421): the floorplan starts each row of ports, at six tracks' pitch, from a point that is not on a track.
The detailed-route stage now moves every port pin along its edge onto the nearest track of its layer before it
routes (715 pins, at most 18 nm); its pin access then printed no DRT-0421 or DRT-0422. The floorplan itself should
start the rows on a track, which changes every stage of the top and is left for the next run from the floorplan.

Detailed route (commits ``99914df`` and ``2ad59cb``, 10 threads)::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 27085.              (37 minutes 28 seconds)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 8208.               (1 hour 2 minutes)
    Total wire length = 766798 um.
    Total number of vias = 527916.
    Error: route.tcl, 73 invalid command name "check_supplies"

``TOP_DROUTE_PASSES = 1`` was meant as one pass, but it is the router's last iteration counted from 0, so two ran.
The stage then stopped on a check whose procedure it had not sourced (the split left ``finish.tcl`` out of
``route.tcl``) before it wrote its database, so the two passes' routing was lost; only their marker report was kept.
Of the 8,208 markers, 3,549 are end-of-line keep-outs, 1,796 shorts, 1,223 metal spacing, 829 end-of-line spacing
and 527 cut spacing; by layer 2,447 on M2, 2,926 on M3, 1,658 on M4, 465 on M5 and 133 on M6 and M7. By place,
4,562 lie in the 12 um spine (x 201 to 213 um), 3,226 in the port bands beside it and 420 elsewhere, most of those at
the inner corner, where the spine turns east and the result port's pins stand on the notch edge:

.. image:: armyworm_me_route_violations.png
   :width: 300

The partition's own detailed route, for comparison, goes from 9,996 after its first pass to 1,521 after its second
and to 0. The route stage now sources the shared checks and writes its database before them, and runs one pass, so
that the top reaches a GDS in this session; it was started again at commit ``509c322``.

One pass, then the final stage (commit ``509c322``)
---------------------------------------------------

The detailed route ran again with one pass (``TOP_DROUTE_PASSES = 0``), 10 threads, on the same guides::

    ports onto tracks: 715 pins moved, at most 0.018 um
    [INFO DRT-0199]   Number of violations = 27085.
    [INFO DRT-0267] cpu time = 06:32:04, elapsed time = 00:42:18
    unrouted nets 0
    Total wire length = 768995 um.

Its pin access printed no DRT-0421 or DRT-0422 for the ports. The final stage (fill, a DEF, the final database from
that DEF with the partition's LEF, then netlist, GDS with the partitions merged in, and extraction) took 5 minutes::

    top-level M6 obstructions over the partitions removed: 8
    [INFO DPL-0001] Placed 1301956 filler instances.
    final database: 1350089 instances, 38652 nets, partition master from build/search_partition/search_partition.lef

The partition views it took are those of ``runs/search_partition_route3.rst`` (the partition's final database of
``db3b959``), which its sign-off run judged. Timing on the flow's extraction, with those partition models:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - clk
     - +58.5 ps
     - -130.1 ps
     - +198.0 ps
     - -124.9 ps
   * - axil_clk
     - +301.7 ps
     - -123.3 ps
     - +462.0 ps
     - -121.9 ps

The worst hold path crosses from ``clk`` to ``axil_clk``: ``u_fetch/error_hold[1]`` to ``u_axil_regs/fetch_error``.
Its launch clock reaches the register at 640.5 ps at SS, its capture clock at 853.0 ps. After the clock-tree stage the
crossing registers were balanced (hold +10.2 ps there, placement parasitics); on the routed wires each ``axil_clk``
trunk segment takes 33 to 37 ps against 23 ps for ``clk``'s, and the wire buffers that the clock-tree stage put
between ``axil_clk_registers`` and the register tree's root (``max_length4577``, ``wire4576``) take 77 ps between
them. The crossings need the ``axil_clk`` side balanced again on routed wires, by an ECO on this database. The
markers of one pass (27,085, of which the shorts would break LVS) mean that the layout is not yet one to sign off; the
top's views, sign-off run, flat timing and skew were started after this stage.

Flat timing and skew on the routed views
----------------------------------------

``make check-skew``, ``check-flat-timing-SS-func`` and ``check-flat-timing-FF-func`` then ran on the top's final
netlist and extraction of this stage with the partition's final netlist and extraction (``runs/search_partition_route3.rst``),
each SPEF on its own instances::

    pass  annotation: 0 drivers with unannotated loads (at most 20), 4048 nets across partition edges
    SS func: FAIL setup: worst -237.4 ps, total -9095.1 ps over 198 endpoints
             FAIL hold: worst -77.0 ps, total -3163.1 ps over 250 endpoints
    FF func: pass setup: worst 144.1 ps
             FAIL hold: worst -129.2 ps, total -18697.1 ps over 1100 endpoints
    skew:    FAIL 265.8 ps (at most 100.0), from 720.2 ps at u_fetch/r_data[138]$_DFF_P_/CLK to 986.0 ps at
             u_dispatcher/g_row[0].u_fill_stage/stage_target[0]$_DFF_P_/CLK

    clk arrivals (ps)              pins  earliest    latest    spread
    top                            5792     720.2     986.0     265.8
    g_partition[0..7]              3949   757 to 799  836 to 877   78.3

The partitions' registers stay within 78.3 ps of one another; the top's own registers spread over 265.8 ps, so the
top's register trees (padded at the clock-tree stage to the partitions' insertion delay, 97.9 ps nominal there) came
out of routing later and wider. The shift-mode runs were not made before landing. These are the figures for the next
run: the crossing and register trees of the top rebalanced on routed wires, by an ECO on this database or a clock
tree that pads with routed-wire estimates.
