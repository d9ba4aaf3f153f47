Armyworm-ME design review
=========================

Before design work the plan of Armyworm-ME was checked in two rounds by
working concrete cases through it. Each row below is a fault that was shown
with a failing case. High severity means wrong results, a hang or a design
that cannot be built, and medium means a rare wrong result or a budget that
would fail sign-off. Every fix is now part of *Armyworm-ME interface*,
*Search program* and *Armyworm-ME specification*. A bench run is named by its
level and its ``+test`` name, with partition for the testbench
``search_partition_tb`` and top for ``armyworm_me_tb``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Just south of the inner corner the spine had to carry about 785
       vertical wires (fill, source down and up, results, AXI4-Lite, scan) in
       12 um, which has 770 tracks on M3, M5 and M7 before straps and pin
       access.
     - high
     - Source rows go straight up from the south-edge registers, results use
       one 96-bit chain, and vertical buses may also use M7 over a 30 um band
       along each partition's port edge. The section now carries about 640
       wires on about 1,700 tracks.
     - ``runs/armyworm_me_groute.rst``, with the congestion map and a track count
       for each spine section. The first global route did not confirm the
       fix: 885 wires crossed just south of the corner and the route
       overflowed, because the fill and result chains ran down the west
       column and back up the east one. With one spine stage per row the
       section carries 709 wires and the overflow fell from 115,042 to
       37,567. With each stage register placed at its partition pins it is
       31,086. The three chains alone need about 490 of the spine's 561
       router tracks, and M7 over the partitions could be reached only in
       the 4 um gaps. The partition now leaves M6 over its port band to the
       top, so the jogs onto the band's M7 can run anywhere along a
       partition, and the overflow fell to 9,923 (``runs/armyworm_me_groute.rst``,
       section M6 over the port bands). The global router had been CUGR,
       since FastRoute had been seen to block M7 over each partition. With
       FastRoute on the band-open abstract the detours through the gaps are
       gone and the route leaves 146 of overflow on the flow's clock-tree
       database (``runs/armyworm_me_route.rst``; the move of the M6
       obstruction to the top that was credited for this had no effect, as
       the same record shows). With the clock trunk routed first the global
       route leaves 160, and the detailed route 27,085 markers after one pass
       and 8,208 after two, 4,562 of those in the spine and most of the rest
       in the port bands beside it and at the inner corner (same record,
       with a picture of the markers). A clean build with the clock nets
       held to M4 to M7 left 1,636 of overflow and 24,137 markers after one
       pass, 17,797 of them in the spine (``runs/armyworm_me_route2.rst``),
       and with the clocks back on M2 to M7 and the top's hold repair
       taking delay cells (2,722 cells against 5,914) the global route still
       left 1,643, so what raised it from 160 is not yet found. The top
       rebuilt around the signed-off partition left 2,036, 1,667 of it under
       the inner corner, where the spine's cells fill 61 to 86% of its rows
       after the clock tree (``runs/armyworm_me_route3.rst``). The build
       around the partition of ``f139b0f`` places that stretch again with
       it blocked, so that it holds mostly the stage logic of the row beside
       it (cells fill 34% of its rows after placement and 38% after the
       clock tree, against 51% on the build of ``c7e48fd``), and routes
       every clock net first: the global route has no overflow, and the
       detailed route leaves 22 markers after eight passes, 19 of them on
       M3 beside the spine's strap pair (``runs/armyworm_me_route4.rst``).
       What raised the overflow from 160 in the earlier builds was not
       found; the cleared stretch removed it. The build with a repair at the
       first global route and clock nets on M4 to M7 left 6 gcells of M6 in
       the spine one track over, 24 markers after eight passes and, after
       the ECO round routed every net again, 25, in the same two places:
       beside the spine's strap pair and in slot 3 north of the inner
       corner (``runs/armyworm_me_route5.rst``). The ECO round of ``e9df361``
       leaves 19, all on M3 against the via stacks that join M2 to the M7
       straps at every rail, 12 of the 16 that touch a supply on scan enable
       nets whose enable pins sit under a stack
       (``runs/armyworm_me_route6.rst``). With those stacks two cuts wide
       and the scan enable a tree of nets of at most 24 pins, the route
       stage of the build of ``85efae3`` ended with no marker
       (``runs/armyworm_me_route7.rst``); the ECO round's route and LVS of
       that layout had not been judged when that record was written. On the
       build of ``runs/armyworm_me_route10.rst`` the route stage ended with
       no marker, the ECO route left 9 (8 shorts in the spine, against the
       strap's via stacks or held nets), a clean-up that routes those nets
       and their neighbours again left none, and LVS passes in sign-off.
       Sign-off's routing check still reads 1,274 rule violations and its
       DRC 775 markers in the spine and near the inner corner, and routed
       detours in the spine set the top's worst setup paths, so the finding
       stays open.
   * - R2
     - Search points could fall outside the fetched window. With a 40-sample
       pan the zero vector lies at window x 72 (or -8), and its span reads
       words of the next (or previous) row. At block (0, 0) the clipped
       window puts the predictor in its corner, and the point (-1, 0) reads
       unwritten or wrapped addresses, in about 3% of a 4K frame's blocks.
     - high
     - Every candidate lies at window offsets 0 to 64 across and 0 to 32
       down. Points outside are skipped, groups are clamped to x0 at most
       65 - C, the zero vector is tried only when inside, and clipping keeps
       the window 80x48.
     - partition ``edges``, top ``edges``, and the partition's assertion
       that no read leaves the window
   * - R3
     - A core reset alone never realigned the source stream. With ``rst_n``
       pulsed at beat 17 of a block, that beat was taken as beat 0 of block
       0, and every later block and frame was shifted without any error.
     - high
     - ``src_sof`` marks each frame's first beat. After a core reset the
       dispatcher drops beats until the next ``src_sof``, and a long frame's
       extra beats are dropped with ``SOURCE_ERROR``.
     - top ``core_reset``, top ``short_frame``
   * - R4
     - A search could start before its source block had arrived. With the
       source stalled, fetch kept filling windows, the buffers swapped, and
       the partition searched the stale rows of block m - 64.
     - medium
     - The buffers swap only when the next block's windows, descriptor and
       all 16 source rows are present. A source slot is full on its last row
       and freed when its search ends.
     - partition ``source_stall``, top ``source_stall``
   * - R5
     - Software could not know when a commit was in time. The front end
       reaches frame N + 1's first block 8 to 16 blocks before frame N's last
       result, so a driver that commits on a frame-done interrupt is always
       late, and frames silently get the previous set.
     - medium
     - The core waits at each frame's first block until a set is committed
       for that frame, then takes it, sets ``SET_TAKEN`` and raises ``irq``.
     - top ``commit_timing``, top ``register_race``
   * - R6
     - Handshake outputs stayed live after a reset fell. A reset that falls
       100 ps after an edge left ``src_ready`` high at the next edge, so the
       sender counted a beat that the input register, already in reset,
       dropped.
       ``res_valid``, ``s_axil_bvalid`` and ``s_axil_rvalid`` behaved alike.
     - medium
     - Each handshake output is ANDed with its domain's synchronizer gate
       output, which falls with the pin, and the accepting input registers
       are gated the same way.
     - top ``core_reset``, top ``axil_reset``, partition ``reset``, with the
       assertion that no handshake completes while a reset pin is low and an
       access in the first cycle after each reset
   * - R7
     - The IR split gave the top too little. At about 2 W/mm2 a top grid fed
       from bumps 50 um apart drops about 1.5%, more with one feed point per
       bump, against the top's 1.6%, while a partition's own drop was about
       0.2% against its 0.8%.
     - medium
     - 0.4% for the partition and 2.0% for the top at the virus power, which
       is 3% at 1.25 times. Bumps are a 50 um VDD and VSS checkerboard,
       modelled as pad footprints on M9. The top grid is run early with
       estimated partition currents.
     - ``runs/armyworm_me_ir_early.rst``, then the IR check at each level
   * - R8
     - The outline's 20% growth allowance was below the kit's growth. Scan
       adds 11 to 13%, routing another 8 to 24%, and the SRAM inputs need
       hold buffers, so the frozen partition would land between 53.0% and
       56.1% utilization.
     - medium
     - The outline is the synthesized cell area times 1.35 plus the macros,
       at 53%, about 21,800 um2 (198 x 110 um) at the first estimate, and the
       top is about 420 um wide.
     - ``scripts/check_floorplan.tcl`` on the placed and routed partition,
       ``runs/search_partition_place.rst``
   * - S1
     - A predictor far outside the frame, for example a vector of (0, -72) at
       block (20, 3), put every point of the start stage outside the search
       range, so the search ended with no valid candidate.
     - high
     - The start point is the predictor's window offset clamped into the
       range, and it is always evaluated, so every block has a best. The cost
       still uses the unclamped predictor.
     - partition ``edges``, top ``edges``
   * - S2
     - With a fast source, source beats of the next frame could reach the
       partitions up to 48 blocks ahead of the window side, while the window
       side still needed the old set for the previous frame's last blocks.
     - high
     - A ``src_sof`` beat is held until a set is pending and the window side
       has issued the previous frame's last block. Both sides then change to
       the new set together.
     - top ``normal``
   * - S3
     - A frame cut short by an early ``src_sof`` left the estimator waiting
       for rows that never came, or paired the new frame's pixels with the
       old frame's windows.
     - high
     - The ``src_sof`` beat is held, the rest of the current frame is filled
       with zero rows so that every block is searched and returned,
       ``SOURCE_ERROR`` is set, and the new frame then starts with the held
       beat.
     - top ``short_frame``
   * - S4
     - Whether a pending commit survives a reset of one domain was not
       stated. If a core reset cleared it, a driver waiting for
       ``SET_TAKEN`` and a core waiting for a commit would both wait forever.
     - high
     - The set and its pending flag live in the register domain. A pending
       commit survives ``rst_n`` and is taken at the next ``src_sof``, and
       ``axil_rst_n`` clears it.
     - top ``core_reset``, top ``axil_reset``
   * - S5
     - The IR drop along the partition's M6 straps under the strap-free M7
       band was counted at neither level. The partition's run fed its M6 pins
       everywhere, and the top's run stopped at those pins.
     - medium
     - M7 power straps run through the band between signal groups, and the
       partition's IR run is fed only where the top's M7 vias land.
     - ``runs/armyworm_me_ir_early.rst``, and the partition's IR run fed at
       the 399 points a rail where the top's M7 straps via down onto its M6
       pins, for the worst-placed instance (``scripts/partition_sources.py``).
       Fed so, the partition first read 0.710% of VDD drop against 0.4%, at
       its outer edge, which the top's M7 pattern left 15.2 um short of. With
       one more M7 pair at each column's outer edge it reads 0.397% on VDD
       and 0.353% on VSS, and its whole sign-off run passes
       (``runs/armyworm_me_route8.rst``). ``make check-instance-ir`` adds the
       top's drop at each instance's pins to the partition's own at 1.25
       times the virus power, against 3%.
   * - S6
     - With the reset pin clearing registers directly, an ``axil_rst_n``
       that falls just before the ``clk`` edge at which the core copies the
       set could clear some of the set's registers ahead of that edge and
       others after it, so the running core took a half-cleared set. A copy
       made one ``clk`` edge after the take was decided could likewise load a
       set that the reset cleared in between.
     - medium
     - Internal resets come from the synchronizer's logic output, which is
       synchronized on both edges, so the register domain clears
       ``PENDING`` and the whole set at one ``axil_clk`` edge. The core decides
       the take on a ``clk`` register of ``PENDING`` and the register
       domain's reset, and copies the set one edge later. The register
       domain clears only at the ``axil_clk`` edge after its reset goes low,
       two ``clk`` edges later, so the core copies either the whole set or
       none of it. With
       none, the frame start waits for the next commit. The asynchronous gate
       output only blocks port handshakes.
     - top ``reset_take``, which sweeps the ``src_sof`` beat against the
       fall of ``axil_rst_n`` over every ``clk`` edge around the register
       domain's reset edge, at both parities of the fall against
       ``axil_clk``. RTL simulation can show this race. The top's sign-off
       timing judges the crossing that the mend leaves: on the layout of
       ``runs/armyworm_me_route10.rst`` the worst path from the register
       domain ends at ``u_dispatcher/start_open`` with +59.8 ps of setup at
       SS, where the layout of the take's earlier repair read -49.3 ps into
       the set copy's clock gate.
