Top global route and spine sections
===================================

This run placed the top's own cells on the floorplan of the same name and routed them globally on M2 to M7, to
measure the spine section by section. The partition is its latest abstract (201.15 x 113.13 um) from the
partition's placed database, so the figures are estimates. ``scripts/top_spine_tracks.py`` counts the global route's guides on M3, M5 and M7 that cross
a horizontal cut 2 um inside each partition edge and 1 um south of the inner corner, and sets them against the
tracks that no supply strap or partition obstruction covers.

FastRoute and the M7 bands
--------------------------

The first global routes used FastRoute, the default. The FastRoute figures below come from a route without
congestion iterations on an earlier placement with the first abstract (208.332 x 117.18 um) and 6 um gaps. It left the M7 bands over the partitions empty and piled the
buses into the 12 um spine, and a run with 20 congestion iterations had not ended after 25 minutes. The router's
own gcell figures showed why: over every partition each layer, M7 included, was full before a wire was routed.

.. list-table::
   :header-rows: 1

   * - Gcell at (100, 60) um, inside partition 0
     - M6 capacity / usage
     - M7 capacity / usage
   * - FastRoute, abstract as written (obstructions M1 to M6)
     - 9 / 9
     - 9 / 9
   * - FastRoute, the same with the supply grid removed
     - 9 / 9
     - 9 / 9
   * - FastRoute, a copy of the abstract with obstructions M1 to M5
     - 9 / 5
     - 9 / 0

FastRoute blocks the layer above a macro's highest obstruction, so a partition that stops at M6 takes M7 away too.
The CUGR router (``global_route -use_cugr``) keeps to the abstract's obstructions, and ``groute.tcl`` now uses it.
With it the bands carry wires (252 and 243 on M7 at the cut between rows 0 and 1, against 17 and 13 with
FastRoute), and the route takes three minutes.

Spine sections
--------------

::

    Routing statistics
    Wire length:           27689400
    Total wire overflow:   115042
    Min resource:          -14.277192982456143

.. list-table::
   :header-rows: 1

   * - Cut
     - Wires across
     - Free tracks
     - Use
     - Spine M3 / M5 / M7 use
   * - Partition 0, north edge
     - 911
     - 1,574
     - 58%
     -
   * - Partition 1, south edge (rows 0 to 1)
     - 1,433
     - 1,577
     - 91%
     - 126% / 95% / 86%
   * - Partition 2, south edge (rows 1 to 2)
     - 1,174
     - 1,577
     - 74%
     -
   * - Just south of the inner corner
     - 885
     - 4,497 (in the gap M3 and M5 are free beside the spine)
     - 20%
     - 80% / 74% / 62%
   * - Partition 3, south edge
     - 523
     - 1,171
     - 45%
     - 68% / 65% / 53%
   * - Partition 4, south edge
     - 506
     - 1,168
     - 43%
     -

Free tracks are the spine's M3, M5 and M7 and the bands' M7 after the straps: about 332, 249 and 180 in the spine
and 408 or 409 in each band. The router's capacity is a quarter less, for the layer adjustment of 0.25. The full table
is ``build/armyworm_me/spine_tracks.rpt``, and the congestion picture is ``armyworm_me_congestion.png``.

.. image:: armyworm_me_congestion.png

Diagnosis
---------

North of the corner the sections are about half full, as planned. South of it they are not, because the spine
chains in the RTL follow one U through the two columns: fill and results run 2, 1, 0, 5, 6, 7, and source runs up
each column as a chain of its own (0 to 4 and 5 to 7). Between rows 0 and 1 the 267-wire fill bus, the 130-wire
source rows and the 98-wire result chain each cross twice, about 990 wires, with AXI4-Lite (about 98), scan and the
repair buffers' nets on top. The plan counts each bus once. A single stage per row that feeds both partitions of
the row (one register at 2 and 7, one at 1 and 6, one at 0 and 5, for fill, source and results) would bring the
southern sections to about the corner's count. That is an RTL change and was not made here.

The overflowing nets detour through the 4 um gaps between the rows, which show as red bars across the whole width,
and through the partitions' M3 near their port edges. The timing after global route is therefore not meaningful
yet: on the first abstract, one AND3 output in the fill stage of partition 5 carried 184.5 fF and 1.96 ns of wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - FastRoute, before
     - CUGR, after
   * - Wires on the band M7 at the rows 0 to 1 cut
     - 30
     - 495
   * - Spine M3 / M5 / M7 use at the rows 0 to 1 cut
     - 140% / 125% / 113%
     - 126% / 95% / 86%
   * - Overflow
     - not finished in 25 min
     - 115,042 (119,662 on the first abstract)
   * - Worst setup slack, global-route parasitics
     - not reached
     - -5,675 ps (detours)

Not run: detailed routing, DRC, antenna and timing repair after the global route.

One spine stage per row
-----------------------

The fill bus and the result chain ran from slot 3 down the west column's
partitions and back up the east column's, so south of the inner corner every
bus crossed each row gap twice. The RTL now has one stage in each row,
shared by the row's west and east partitions (rows 0 to 2 hold partitions 0
and 5, 1 and 6, 2 and 7), and the run was repeated from synthesis with the
partition's abstract at CANDIDATES 6::

    Nets with overflow: 8317.
    Total wire overflow:   37567

.. list-table::
   :header-rows: 1

   * - Figure
     - Chains down and up
     - One stage a row
   * - Total wire overflow
     - 115,042
     - 37,567
   * - Wires across the cut just north of partition 2
     - 885
     - 709 (45% of 1,577 tracks)
   * - Wires across the corner section
     - 
     - 780 (17% of 4,497)
   * - Spine M3 use at partition 1's south edge
     - 126%
     - 78%
   * - Placed setup WNS at SS, ideal clocks
     - -28 ps and -338 ps with two earlier partition models (armyworm_me_place.rst)
     - -36.6 ps, TNS -342 ps
   * - Placed hold WNS
     - 
     - +11.5 ps

The sections still carry about 100 more wires than the plan's 640, and the
route still overflows in the spine and in the 4 um gaps that lead to the
east partitions (the red bars in the map). The M7 bands over the port edges
carry few wires, so the next step is to move part of each bus onto them by
pin assignment and routing layer ranges. The worst setup paths are the
source port's handshake in the dispatcher, ``src_valid`` to ``port_ready``,
as before.

.. image:: armyworm_me_congestion.png
   :width: 300

Source pin stage, and 12 um gaps
--------------------------------

The global route was repeated on the placement with the source pin stage and the reset registers (commit
``d9a40a9``). Overflow rose to 54,755 and the worst setup slack at global-route parasitics was -4,968 ps. The
router's own gcell figures, summed by layer and region, show where the overflow lies::

    M3   spine-south    cap   156922 use   151411 over    7054
    M4   gaps/margins   cap   197379 use    93258 over   14242
    M4   partition      cap   111433 use    60861 over   15182
    M4   spine-south    cap   112323 use    83922 over    5981
    M6   gaps/margins   cap   144785 use    63312 over    6438
    M6   partition      cap    83179 use    33502 over    4552
    M7   partition      cap  3252954 use   141719 over     919

The spine's M3 south of the corner is 96% used, while M7 over the partitions carries 4% of its capacity. M7 is
vertical and the partitions block M1 to M6 over their whole area, so a wire can reach a band only by a jog on M4
or M6 in a gap or a margin. The nets that detour through the gaps, for example ``u_collector/word_data[*]`` and
``fill_data[*]``, are the red bars across the gaps. To test whether the gaps' horizontal tracks were the limit,
the run was repeated with 12 um gaps, the widest channel the specification allows, from synthesis in a separate
checkout:

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 um gaps
     - 12 um gaps
   * - Die height
     - 722.8 um
     - 762.8 um
   * - Total wire overflow
     - 54,755
     - 53,364
   * - M4 overflow in gaps and margins
     - 14,242
     - 11,177
   * - M3 overflow in the spine south of the corner
     - 7,054
     - 7,569
   * - Placed setup WNS at SS, ideal clocks
     - -20.7 ps
     - -54.2 ps
   * - Worst setup slack, global-route parasitics
     - -4,968 ps
     - -3,554 ps

Wider gaps did not help, and the gaps stay at 4 um. The spine's vertical tracks are the limit, and the bands are
reached too late, at the gaps, after the wire has already run along the spine from its register. Detailed routing
of the top was not started.

.. image:: armyworm_me_congestion.png
   :width: 300

Stage registers at their pins
-----------------------------

The wires across each cut of the spine south of the corner were counted from the pins they join: 700 to 800
nets, about 490 of them the fill, source and result chains (267, 130 and 98 bits). Every hop of a chain runs
from one row's stage to the next and has no pin on the way, but it cannot reach a band except through a gap. The
router's capacity in the spine is 561 tracks (M3 247, M5 182, M7 132 at an adjustment of 0.25), and M3 was over
capacity at every cut (248 to 298 of 247). The placer had also pulled whole stages away from their partition pins,
for example the fill stage of row 2 to a median height of 414 um against pins at 309 um, so that the bus passed
that stretch of the spine twice.

Four changes were tried in a separate checkout, each judged at global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - M3 / M4 / M6 / M7 overflow
     - Wires across partition 1's south edge
     - Placed WNS
   * - base
     - scripts of commit ``d9a40a9``
     - 54,755
     - 8,990 / 36,897 / 13,787 / 1,865
     - 820
     - -20.7 ps
   * - E1
     - stage registers held at their pins through global placement
     - 40,878
     - 6,097 / 28,672 / 10,980 / 1,322
     - 737
     - -118.2 ps
   * - E2
     - E1, and the AXI4-Lite port registers under the west band
     - 75,377
     - 11,696 / 52,160 / 16,737 / 3,400
     - 914
     - -119.6 ps
   * - E3
     - E1, and a layer adjustment of 0.10 on M7
     - 25,125
     - 4,082 / 19,207 / 6,559 / 528
     - 740
     - -118.2 ps

E1 places each register of a row stage in the row of the partition pins that it drives or samples, alternating
either side of the spine's centre line, and holds it there through global placement. 2,476 registers then sat
within 0.6 um of their pins on average. E3 keeps less of M7 back, since M7 carries only through wires, with no
pins to reach. That adds capacity to the router's sums only, and detailed routing must confirm it. E2 made things
worse: the repair buffers on the long AXI4-Lite nets were legalized into the spine, the nearest free rows. The
installed OpenROAD has no command that limits one net's layers, so long nets can only be steered through
placement.

E1 and E3 are now in ``place.tcl`` and ``groute.tcl``. E1's placed WNS of -118.2 ps comes from the source pin
stage's compare against ``width_blocks`` and ``height_blocks`` at the corner, 360 um away. The pin stage now compares
against a copy of its own, a cycle behind the core copy, which the first block's 32 beats hide.

Even with every long net off the spine, the three chains alone need about 490 of its 561 tracks, so a clean route
will probably need narrower spine buses. The fill bus is 40% busy at 256 bits and would be 80% busy at 128 bits.
That changes the partition's port and the architecture, and needs a review first. It was not done. Neither
FastRoute nor detailed routing was run on these placements.

With the pin stage's own frame-size copy, E1, E3 and one tie cell for each constant input, the whole top flow was
run again from synthesis (commit of this record)::

    2476 spine stage registers held at their partition pins
    worst slack max -14.53
    Total wire overflow:   31086
    worst slack max -2378.91

The placed WNS of -14.5 ps is the path from ``rst_n`` through the reset synchronizer's test-mode bypass to
``src_ready``, which functional mode does not have. The overflow by layer is 4,898 on M3, 24,632 on M4, 2,019 on
M5, 8,805 on M6 and 656 on M7, so the jogs on M4 and M6 are now the largest part. The global-route timing is still
set by the detours. Detailed routing of the top was not started, and R1 stays open.

.. image:: armyworm_me_congestion.png
   :width: 300

M6 over the port bands
----------------------

The router's gcell figures on the placement of commit ``b3b5294`` showed that the overflow had moved from the
spine's vertical layers to the horizontal ones: 24,632 on M4 and 8,805 on M6, in the gaps, the margins and the
spine. A bus bit can reach an M7 band only by a horizontal jog, and the abstract blocked M1 to M6 over the whole
partition, so every jog had to find a gap. The partition now keeps its signals off M6 over the 30 um port band
(a routing blockage in ``flow/search_partition/route.tcl``), and its abstract opens M6 there, with only the
partition's M6 supply straps left in the way (``flow/search_partition/abstract.tcl``, which first checks that no
signal shape of the routed partition lies in the band). The top can then jog onto the band's M7 anywhere along a
partition's height.

The trial ran the top from synthesis to global route on the placed-partition abstract with its M6 obstruction cut
back by hand to the band's west edge, in a separate build folder::

    Nets with overflow: 16087.
    Total wire overflow:   9923
    worst slack max -1048.91

.. list-table::
   :header-rows: 1

   * - Figure
     - M6 blocked over the partitions
     - M6 open over the port bands
   * - Total wire overflow
     - 31,086
     - 9,923
   * - Worst setup slack, global-route parasitics
     - -2,379 ps
     - -1,049 ps

.. image:: armyworm_me_congestion_band.png
   :width: 300

Summed by layer and region by ``scripts/top_overflow.py``, the rest lies on M4 (about
9,100: gaps and margins 3,105, spine 2,668, slot 3 1,767, partition edges 1,568) and M6 (about 4,650), and on
M3 in the spine south of the corner (699). Two causes were read from the guides:

- At the inner corner, 3,411 nets have an M4 guide in a 20 x 45 um box beside the spine, most of them the
  internal nets of ``u_axil_regs`` and ``u_predictor`` and the affine parameter buses between them (491 nets),
  which the placer packed into the corner at a density of 0.6.
- Chain hops between two spine stages whose straight route was full leave through a gap, run up the 12 um east
  margin on M3 and M5 and come back through the next gap, for example ``u_dispatcher/g_row[0].u_fill_stage``'s
  ``stage_data[119]`` input with guides out to x = 415 um. Those detours fill the gaps' M4 and M6 and set the
  global-route slack. The bands' M7 at the same heights stays about 20% used.

A placement at a density of 0.4 spread the corner (its M4 overflow fell from 1,767 to 699) but moved more detours
into the gaps, for 9,606 in all and a placed WNS of -29.1 ps against -14.5 ps, and was not taken.

Clock tree and routing trial on the band placement
--------------------------------------------------

The same trial build then ran ``make top-cts``'s script (with the row-feed rule of commit ``338f961``) and a first
version of ``flow/armyworm_me/route.tcl``, still on the placed-partition abstract with M6 opened by hand, so these
are estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup and hold after the tree, placement parasitics
     - +4.6 ps setup and +10.2 ps hold at SS, +2.1 ps hold at FF
   * - Cells added by the tree stage
     - 44 trunk and taps, 1,242 by the tree builder, 706 padding, 6,155 hold buffers
   * - Nominal clk skew through the hierarchy, against the partition model
     - 136.4 ps at SS, 101.7 ps at FF (two row feeds stayed on their trunk buffers, 77 and 79 um short of the
       next one)
   * - Global route of the clock-tree database
     - overflow 13,715; setup -2,004 ps and hold -55.5 ps at FF at its parasitics (detours)
   * - Repair at the global route's parasitics
     - stopped the script: ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
       'u_dispatcher/_4108_/Y' ... found route to 1 pins, expected 2``, so ``route.tcl`` no longer repairs there
   * - Detailed route, at most 12 passes, 6 threads
     - pin access 8.5 minutes, then 2 hours 50 minutes of passes without reaching the report after pass 4,
       at 20 GB of memory; stopped

The top therefore has no routed database, GDS or extraction yet, and its sign-off run was not made. The overflow
that the detailed router faces comes from the same two causes as above: the corner's packed logic and the chain
hops that detour through the gaps to the east margin.
