Top rebuilt from the grid with narrow via stacks, a scan enable tree and reset trees by placement; an ECO that keeps the untouched wires
=====================================================================================================================================

The top rebuilt from its grid stage at commit ``85efae3`` (the partition unchanged, the build of ``90851e1``), then
the ECO round of ``cc8b7e7``. Every figure below is the flow's own (its logs and the project's scripts); the layout of
these commits has had no sign-off run. The sign-off figures in the README and in ``signoff/pending`` are still
those of the layout of ``e9df361`` (runs/armyworm_me_route6.rst).

Router markers: the grid's via stacks
-------------------------------------

All 19 markers and both LVS shorts of the layout of ``e9df361`` lay on M3 against the rails' via stacks under the
M7 straps. pdngen filled each rail-to-strap crossing with a cut every 78 nm across the 0.544 um strap, seven cuts,
so each stack put a bar of 0.496 um on M3 (14 of its 36 nm tracks) at every rail of its net under every strap
(``VIA23_1_7_78_78``, 6,037 of them on VDD alone). The grid now limits the M2-to-M7 stacks to two cuts
(``add_pdn_connect -max_columns 2``): bars of 0.106 um on M3, 0.118 um on M4 and 0.124 um on M5. The stack's V5
level already had a single cut, which M6's width allows, so the stack's resistance rose less than its footprint
fell. The static drop of this grid has not been analysed yet (no sign-off run).

The scan enable, a single port net to every scan flop, had been split by repair_design into 112 nets, single
BUFx24s driving up to 78 enable pins across the stacks. Placement now bounds every net's fanout at 24 before its
repair: the enable is a tree of 347 nets of BUFx2, none driving more than 24 pins (both counts from the placed
databases).

The detailed route of this build ended with no marker: 15,461, 3,694, 2,692, 159, 22, 7, 7 and 0 violations over its
eight passes (``route.log``).

Reset trees and the placement
-----------------------------

The worst setup path of ``e9df361`` (-66.0 ps) ran along the dispatcher's source reset: from its register at
y 158 um through a synthesis buffer at y 14 um, by the source pins, and back up to loads at y 180 um. Synthesis
splits high fanout without knowing where the loads will stand.

A first build removed every synthesis buffer (2,367) before global placement. The placer then pulled the register
file and the predictor down the spine: their cells between y 120 and 240 um of the spine went from 224 to over
2,300, and the first global route overflowed in 3,107 gcells there (4,359 tracks over, nearly all in the spine at
x 190 to 220 um), with setup at -1,402.7 ps on its parasitics. That build was stopped in its repair. Removing only
the 14 synthesis buffers of the local reset trees before placement moved the placement as a whole in the same way.
Both placements, and that of the earlier flow run again as a check, ended in the placer's divergence guard
(GPL-0324, a revert to its snapshot at about 0.2 overflow), so a small change to the netlist gives a different
placement. The 14 buffers of the reset trees are now removed after global placement, and repair_design buffers
those nets where their loads stand. The register file's cells then sit as before (centroid at 193, 352 um against
192, 351 um in the layout of ``e9df361``), and the first global route has no overflow.

Detours
-------

``scripts/top_detours.py`` counts the signal nets routed over twice their half-perimeter plus 30 um. In the route
database of ``e9df361``: 140 of 36,336 nets, 6,036 um of wire beyond that bound (the earlier record's 21,607 um was
a different measure, the wire beyond the half-perimeter itself). In this build's route database: 94 of 34,748 nets,
2,296 um beyond it; the worst, ``u_dispatcher/_3273_``, spans 62.6 um and is routed 233.7 um. The per-layer cause of
the remaining detours round the spine was not analysed.

A true ECO: only the touched nets are routed
--------------------------------------------

The ECO round had destroyed every signal wire and routed all nets again, and the new routes undid its repairs. An
earlier attempt with only the changed nets' wires destroyed had the router read 6,176 kept nets as broken and then
crash. The cause was in the list of changed nets: it held the nets on pins of new, resized or moved cells, but not
the nets whose pins changed while their cells did not. ``repair_timing`` swaps the inputs of unchanged gates and
removes buffers (which joins the buffer's two nets), and the clock step rewires feeds; such a net keeps a wire that
ends at pins no longer on it. The round now compares every net's pins before and after its changes. On the routed
database of ``e9df361`` it found 739 new nets, 621 rewired nets and 93 on new, resized or moved cells; the old
criterion gave the first and the last only.

With that list right, the detailed router on the round's own database still did not serve. One run stopped with a
segmentation fault while it built its guide query; another counted 873,252 violations a fifth of the way through its
first pass, with only 504 nets without wires, and was stopped. The round now takes a way from a DEF
(``flow/armyworm_me/eco_route.py``): the first session writes
the patched layout as a DEF with the touched nets' names and guides; the second reads the DEF, makes every other net
special with its routed shapes as special wires, routes the touched nets alone, and gives the held nets their own
wires back. On the routed database of ``e9df361`` (1,041 touched nets, 35,900 held, 844,039 routed shapes held):
3,468, 516, 414, 89, 61, 61, 22 and 22 violations over its eight passes, in about 50 minutes on 6 threads (a run
before the routing layers were set took M8, M9 and the Pad layer too, and left 90). A second round that freed the nets named in those markers, held ones too, stopped at once with DRT-0218 (a
guide not connected to the net's pins) on 11 of them, with guides taken from the route stage and again with guides
built from their own wires; the round is not used, and the markers of the first stand.

Clock skew through the hierarchy
--------------------------------

The budget is in ``doc/plan.rst`` (clock skew budget). The clock step now works in late arrivals at SS, the measure
of the skew check. On the routed database of ``e9df361`` it found the spread of the top's feeds to come from their
clock gates: ``clk_row_3``'s ungated registers at 757.0 to 768.4 ps and those behind one fill stage's gate at 807.0
to 814.9 ps. ``clk_row_3`` has no padding stage to give up; it may now take its input one trunk stage earlier. On
that database the step planned the top's registers at 715.0 to 797.3 ps inside the partitions' 696.4 to 801.3 ps
(from their clock pins and their model's clock tree).

On this build's routed database (``eco.log``): partitions 760.4 to 860.4 ps, the top's registers 766.1 to 896.9 ps
before the step (overall 136.4 ps); the step gave ``clk_registers`` +1 stage, rows 0 and 4 -1, rows 1 and 2 -2,
``clk_row_3`` one trunk stage earlier, and planned the top at 790.3 to 853.4 ps. Midway, the clk registers went from
713.5 to 837.3 ps (123.8 ps) to 728.4 to 801.2 ps (72.8 ps), and the registers on port paths from -50.6 ps to
-18.6 ps of the mean at the furthest. No group of registers lay below the partitions' earliest, so none was padded.

Timing of this build
--------------------

=================================================  ==========================  ==========================  =========
Stage (flow's own timer)                           setup SS                    hold SS / FF                slew
=================================================  ==========================  ==========================  =========
clock tree, placement parasitics                   -4.2 ps                     +8.0 / -17.2 ps             0
route_repair: first global route, before repair   -92.4 ps                    -53.9 / -76.9 ps            530
route_repair: after repair                         -11.2 ps                    -53.9 / -76.9 ps            0
ECO: extracted, before the round                   -68.0 ps (TNS -4,979.2)     -17.5 / -43.3 ps            163
ECO: after the clock step                          -90.1 ps (TNS -4,676.8)     -15.1 / -33.4 ps            163
ECO: after the repairs                             -87.1 ps (TNS -2,955.0)     +10.7 / -9.9 ps             9
=================================================  ==========================  ==========================  =========

The clock step costs setup: the paths from the corner's registers (one stage later) into the rows (one or two stages
earlier) lose up to three stages, about 72 ps, and the repairs recovered only a part of it. Setup at SS is the open
item of this build; its paths were not read yet.

The round's detailed route on this build (``eco_route.py``, 10 threads, about 10 minutes): 1,048 nets routed,
34,257 held with 791,595 routed shapes; 2,341, 402, 259, 60, 44, 41, 41 and 15 violations over its eight passes, so
15 router markers stand in the ECO database, all shorts between two signal nets, 14 on M2 and 1 on M3, none
against a supply (``eco_drc.rpt``); each pairs a touched net with a neighbour, and fixing them needs the router to
move a held net too, which the second round could not do. The final stage and the views were then built from it.

Sign-off of the timing, layout and LVS groups
---------------------------------------------

``signoff run --only routing,lvs,slack,clocks,electrical,placement,grid`` on the final database of this build
(``cc8b7e7``; 26 minutes on 8 jobs), verdict FAIL (clocks) with routing, lvs, slack and electrical open:

* slack: setup -6.1 ps at SS (m_axi_rdata[248] into u_fetch/r_data[248], 2 endpoints; -66.0 ps on ``e9df361``),
  hold -7.3 ps at SS (1 endpoint) and -14.1 ps at FF (src_sof into u_dispatcher/port_beat[1], 15 endpoints). The
  ECO round's own timer had read -87.1 ps of setup; sign-off's extraction of the kept wires reads far better.
* electrical: slew over the limit on 10 pins at SS (33 on ``e9df361``), worst wire9917/A at 484.4 ps; capacitance
  met; 37 ports meet logic with no buffer between them (a new miss, whose cause was not looked for).
* clocks: clock slew 60.5 ps at TT on 6 of 6,391 register clock pins, against 60 ps; the port-register skew passes.
* lvs: 16 shorts between signal nets at the round's markers, and 7 wires or vias of the database missing from the GDS.
* routing: 25,297 rule violations. 20,344 are Min Area on M2 at stacked VIA12 and VIA23 of nets that the round
  kept (``affine[0]`` first), and 4,895 corner spacing on M2 to M7; the route stage before the round had none in its
  router's check, and the ``e9df361`` layout had 16 in this check. A kept net's shapes are the same in the route
  stage's database and the round's (``affine[0]``: the same 13 shapes), but its wire length reads 4,566 against
  4,571 dbu, so the second session's DEF read and the wires' detach and attach are the suspects. Not resolved.
* placement and grid pass.

Not done
--------

No whole sign-off run of this layout was made (DRC, IR, power and the project groups were left out). The skew check
and the flat timing have not been run on it.
