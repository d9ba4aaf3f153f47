The top with the take on a clk register and the spine stages held whole
=======================================================================

The top was built again from synthesis on the RTL of ``4657fd1`` (the take decided on ``set_offered``, a ``clk``
register of ``PENDING`` and the register domain's reset, and the set copied one edge later) and the placement of
``14fc8fc``, then routed, repaired in one ECO round (``flow/armyworm_me/eco.tcl`` of ``d27c7a6``, with a 35 ps hold
target on paths from the input ports), cleaned up after the ECO route (``make top-eco-clean``, ``2c449a5``), finished
and signed off. The partition was not built again: its flow inputs did not
change, and its whole sign-off run on this checkout ends in SIGNOFF PASS (30 checks).

What the layout of 5b042d3 showed
---------------------------------

Its sign-off (``runs/armyworm_me_route9.rst``) read setup -122.3 ps at SS on ``src_valid`` into
``u_dispatcher/pin_ready`` and -111.4 ps on ``g_north[4]``'s fill-stage valid into ``g_north[5]``'s payload clock
gate. The database of that build, read cell by cell:

- The gate that ends the ``pin_ready`` path, which ANDs the port's transfer logic with the queue's ``core_room``
  and ``start_open``, stood at y 150.9 um beside those two registers (y 158.2 and 184.1 um), while ``src_valid``
  and ``pin_ready`` sit in the south margin at y 0 to 1 um. The input path ran 150 um up the spine and back
  through two wire repeaters. The two registers have no other load.
- The payload gate of ``g_north[5]``'s fill stage, at y 657.2 um, drives 268 registers. Three of them, the stage's
  ``stage_target``, stood at y 328 um, since they drive no partition pin and placement held only the stage
  registers that do. The tree builder reached them through six repeaters; the padding then put 11 stages in front
  of the other 257 and 6 in front of 8 more, to match them, and the gate itself kept its clock about 500 ps before
  the register that drives its enable.

Both are placement faults, so the fixes are in ``flow/armyworm_me/place.tcl``: the pin stage now also holds
``core_room`` and ``start_open`` in the south margin, and each spine stage register that drives and samples no
partition pin is held at the middle row of its own stage's other registers (96 such registers in this build).

Placement and clock tree
------------------------

``place.log``: 110 pin stage registers held in the south margin (108 before), 2,476 stage registers at their
partition pins and 96 at their stage's middle row. Setup at SS on placement's estimate with ideal clocks is
-49.1 ps (-47.8 ps in the build of 5b042d3), now inside the fetch unit's address registers
(``u_fetch/row_address[23]``); ``pin_ready`` has +99.9 ps, where it was the worst endpoint at -47.8 ps.

``cts.log``, against the same stage of the build of 5b042d3:

.. list-table::
   :header-rows: 1

   * - After the clock tree's repairs
     - this build
     - 5b042d3
   * - setup at SS
     - +8.3 ps
     - -112.7 ps
   * - hold at SS
     - +12.0 ps
     - -125.4 ps
   * - hold at FF
     - -12.8 ps (3 endpoints, -17.0 ps in all)
     - -86.4 ps
   * - padding stages in the register trees
     - 353
     - 707
   * - hold repair cells
     - 2,003
     - 3,008
   * - clk skew through the hierarchy at SS, nominal, on placement's wires
     - 72.9 ps
     - 87.5 ps

The rows' register trees needed 15, 10, 2, 19 and 16 padding stages in their first pass, where the build of
5b042d3 needed 75, 12, 23, 122 and 76. The clock tree script was not changed.

Routing
-------

``route_repair.log`` (first global route): setup at SS -137.5 ps before its repairs (TNS -2,541.9 ps; the build
of 5b042d3 read -118.3 ps, TNS -9,049.3 ps) and +3.8 ps after them, hold +19.7 ps at SS and -19.3 ps at FF (-103.4,
-126.9 and -89.9 ps in the build of 5b042d3). The second global route, which routes every net again from the
repaired database, wrote no congestion report (no overflow). The detailed route ended with no marker after eight
passes (15,334, 3,410, 2,658, 213, 16, 2, 2, 0).

ECO round
---------

``eco.log``, on the routed database's extraction:

.. list-table::
   :header-rows: 1

   * - ECO timer
     - setup at SS
     - hold at SS
     - hold at FF
     - slew misses
   * - before the ECO
     - -153.1 ps (TNS -21,629.8 ps)
     - -1.2 ps
     - -30.9 ps
     - 178
   * - after the clock changes
     - -130.6 ps
     - +6.5 ps
     - -27.3 ps
     - 178
   * - after the repairs
     - -37.7 ps (TNS -393.2 ps)
     - +22.1 ps
     - +10.0 ps
     - 13

The clock changes narrowed the ``clk`` registers' spread at SS from 96.7 ps to 65.7 ps. The hold loop, which now
takes every endpoint of a path from an input port below 35 ps (5 ps elsewhere), added 355 delay cells in six rounds.
The worst path before the ECO ran through ``u_dispatcher/fanout1537``, a BUFx2 in the spine at y 126 um whose net
carried 55.1 fF with a slew of 272 ps. The ECO route routed the 4,748 touched nets with 30,216 others held and left
9 markers, 8 of them shorts, all at x 204 to 209 um in the spine (5 of the shorts and the one spacing marker
against the via stacks of the M7 VDD strap at x 207.9 um); every held net's wire matched the routed database.

Sign-off on that database (``signoff run`` of the first final stage, before the clean-up below) read setup
-215.6 ps at SS (197 endpoints, ``u_dispatcher/source_ready_seen[4]`` into ``u_dispatcher/queue_data[142]``), hold
met at every corner in both modes, 4 LVS shorts at the markers, slew over 320 ps on 21 pins at SS, and IR 2.157% on
VSS against 2%. Its worst path: ``fanout1537``, resized to BUFx3 by the ECO, drove 54.3 fF at 301 ps of slew into a
repeater that the ECO had added (``wire9560``, 248.5 ps). The net between them, ``u_dispatcher/net1533``, had 277.6 um
of routed wire (119.6 um of it on M7) for four pins whose box has a half perimeter of 33.3 um. The ECO round had
judged the split net on the placement estimate (x 1.3), which knows nothing of such a detour.

A second ECO round on the ECO's own database was started and stopped: that database is read from a DEF and has no
hierarchy, and its extraction, read back, left nets unfound (over 1,000 STA-1650 messages), so its timer read setup +39.6 ps
and hold -77.3 ps at SS where sign-off had read -215.6 ps and met.

Clean-up after the ECO route
----------------------------

``eco_clean_nets.py`` listed the 9 nets named in the markers, the 2 nets whose wire is over four times their pins'
half perimeter and over 100 um (``u_dispatcher/net1533``, 277.6 um for 33.3 um; ``net4842``, 226.0 um for 55.2 um),
and every other signal net with a wire on M1 to M5 within 1 um of a marker or of those nets' pins: 1,976 nets in
all. ``eco_clean.tcl`` routed them globally with every other net held, and the ECO route's script routed them in
detail: no marker left after eight passes (3,707, 1,058, 1,038, 146, 30, 22, 22, 0), and the 32,988 held nets'
wires matched the ECO's database. No cell changed.

The detour moved rather than went: ``u_dispatcher/_2447_``, the net of the AO21x1 ``_4919_`` on another path into
the same ``queue_data`` registers, lay within the clean-up's window and came out of it with 273.7 um of wire (114.0 um
on M7) for four loads at y 50 to 124 um (a half perimeter of 73.9 um), and ``_4919_`` drives 47.8 fF. The spine
between the partition columns is 12 um wide (x 201.15 to 213.15 um) and holds
the dispatcher's stages, the buses and the M7 supply straps with via stacks down to M2 at every rail; the router
finds no shorter path there with every other net held.

Sign-off of this layout
-----------------------

The whole ``signoff run signoff/armyworm_me.toml -j 8 --record`` on the final database after the clean-up: 23
checks pass, among them bench, coverage, mutants, equivalence, gate simulation, placement, grid, parasitics,
corners, clocks (clock slew and port-register skew), constraints, exceptions, power (650.42 mW at the virus load)
and levels (the partition's run ends in SIGNOFF PASS). The run ends SIGNOFF FAIL on three checks that the pending
list did not yet match: crossings and LVS passed under rows kept from the layout of 5b042d3 (both rows are now
removed), and IR failed with no row (now listed). With the list corrected, ``signoff run --only crossings,lvs,ir``
on the same layout ends SIGNOFF PARTIAL with crossings and LVS passing and IR open; the whole run was not repeated.
The checks that fail:

- slack: setup -198.3 ps at SS, ``u_dispatcher/head_valid`` into ``u_dispatcher/queue_data[142]`` through
  ``_4919_`` and its detoured net (254 of 16,059 endpoints, -25.63 ns in all), and -88.6 ps on the output
  ``src_ready`` from ``u_core_reset/gate_stages[1]``; hold met at every corner in both modes (+28.1 ps at SS,
  +16.4 ps at TT, +4.8 ps at FF), and ``scan_en`` met in shift mode.
- electrical: slew over 320 ps on 46 pins at SS, 30 at TT and 29 at FF (worst ``u_dispatcher/_4920_/B``,
  650.1 ps at SS), capacitance over on ``u_dispatcher/_4919_/Y`` (47.82 fF against 46.08 fF at SS).
- ir: 1.47% on VDD, met, and 2.157% on VSS against 2% (15.1 mV at ``clkbuf_4_10__f_clk_row_1_net_regs``, (210.6,
  284.85) um, in the spine). The cause was not read.
- routing: 1,274 rule violations, 846 corner spacing on M2 to M7 (528 on M3), 339 end-of-line keep-out and 77
  end-of-line spacing on M2 to M5 and 12 metal spacing on M4 and M5, in the spine and near the inner corner.
- drc: 775 markers, 121 M2.S.6, 514 M3.S.6, 112 M4.S.2 and 28 M5.S.2, in the same places.

LVS finds no short (the 4 at the ECO route's markers on the first final database are gone), and the crossings check passes in
both modes. The crossing slacks at zero clock offset, read by a session built from sign-off's own timing script
of each corner (functional mode), are 86.7 ps (setup, ``clk`` to ``axil_clk``), 129.5 ps (hold, ``clk`` to
``axil_clk``), 59.8 ps (setup, ``axil_clk`` to ``clk``, into ``u_dispatcher/start_open``) and 78.2 ps (hold,
``axil_clk`` to ``clk``) at SS, and 500.6, 14.8, 354.6 and 42.3 ps at FF. *Armyworm-ME integration notes*, Clocks,
gives the allowed offset from them.

The project's own checks on this layout:

- Flat timing (``make check-flat-timing``): setup -198.2 ps at SS over 258 endpoints (TNS -25,996.9 ps), met at FF
  and in shift mode; hold -21.1 ps at SS over 56 endpoints and -16.7 ps at FF over 118, in both modes.
- Skew through the hierarchy (``make check-skew``): 93.3 ps at SS against 100 ps, from 642.5 ps at a partition
  register to 735.9 ps at ``u_dispatcher/fill_started[0]``: passes.
- SLVT share (``make check-slvt``): 16.5% at the top, 19.8% in the partition, against 28%; channels (``make
  check-channels``): 17, each at most 12.0 um
- Scan shift through the top's 35 chains with the partition's netlist in each instance (``make
  check-scan-shift-top``): ``SCAN SHIFT PASS: 35 chains, 65696 bits checked`` (2,589 s of simulation), run on the
  final database of the ECO round before the clean-up; the clean-up changed wires only, so the netlist is the
  same. The planted fault of two swapped top chains (``tests/faults/scan_swapped_top_chains.tcl`` on a copy of that
  database, in a copy of the tree) fails it with the present cell models: ``SCAN SHIFT FAIL: 1974 of 65696 bits
  wrong``.
- IR in each partition instance (``make check-instance-ir``): worst 1.189% at ``g_partition[4]`` on VDD against 3%.

Against the figures given before the take's repair
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - before the take's repair (``45e30b3`` with the ECO round of ``ca2e44c``; flat timing on ``e9df361``)
     - layout of ``5b042d3``
     - this layout
   * - setup at SS (sign-off)
     - -58.5 ps, 8 endpoints
     - -122.3 ps, 83 endpoints
     - -198.3 ps, 254 endpoints, and -88.6 ps on ``src_ready``: worse
   * - hold at SS (sign-off)
     - met
     - -18.3 ps
     - met, +28.1 ps
   * - hold at FF (sign-off)
     - -17.1 ps
     - -17.3 ps
     - met, +4.8 ps: better
   * - LVS shorts
     - 2
     - 7
     - 0: better
   * - skew through the hierarchy
     - 107.7 ps
     - 112.0 ps
     - 93.3 ps: better, and within 100 ps
   * - flat timing: setup at SS, hold at SS, hold at FF
     - -66.0, -3.8, -12.9 ps
     - -111.4, -37.6, -25.4 ps
     - -198.2, -21.1, -16.7 ps: worse in all three
   * - slew pins at SS; routing rule violations; DRC markers
     - 39; 1,033; not given
     - 20; 987; 630
     - 46; 1,274; 775

The setup figures are set by the routed detours in the spine, which neither the first global route's timer
(+3.8 ps) nor the ECO round's (-37.7 ps) saw, and which the clean-up moved from one net to its neighbour on the
same path rather than removed. Hold is met at sign-off after the ECO round's 355 delay cells, with the 35 ps
target on port paths. Of the two routed databases of the present RTL (before and after the clean-up) this one has
no LVS short and the better setup, so the hand-off views are built from it; it does not meet the requirement that
the top be no worse than before in every row.

The top views
-------------

The session that writes the top's Liberty views read the final stage's extraction into a database built from a
DEF, where nets inside the units were not found (over 1,000 STA-1650 messages a corner), so the views of this and
earlier builds were timed without those nets' wires: that session read setup +38.1 ps and hold -77.3 ps at SS on the
final database before the clean-up, where sign-off read -215.6 ps and met. ``flow/armyworm_me/abstract.tcl`` now
reads a run-time copy that names '|' as the divider, as sign-off's extraction does: on this layout the same session
then reads setup -198.3 ps at SS, as sign-off does, and hold -5.4 ps at SS and -5.5 ps at FF, where sign-off reads
+28.1 and +4.8 ps. 1,109 drivers still have no wires there, among them the clock tree's nets whose names hold an
escaped '/' (``clknet_0_u_axil_regs\/staged_clk[0]``), so the views remain an approximation of the layout.

.. figure:: armyworm_me_route10_placed.png

   The placed top of this build (``scripts/top_picture.py placement`` on ``placed.odb``).

.. figure:: armyworm_me_route10_final.png

   The final top of this build (``scripts/top_picture.py placement`` on ``final.odb``). The spine between the
   partition columns, where the markers and the detours lie, is the strip at x 201 to 213 um.
