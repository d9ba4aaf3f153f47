Both levels rebuilt from a clean checkout, with the set copied at the take's edge and scan_en timed
===================================================================================================

Both levels were built again from an empty ``build/`` on this checkout: the partition from the flow inputs of
``0f513bf``, which no later commit changed, and the top from synthesis with the dispatcher's set copy at the take's edge
(``abeb643``), ``scan_en`` timed in its flow (``4cef193``, ``a81d432``) and the ECO round of ``5b042d3``. Sign-off
now times ``scan_en`` in shift mode at both levels.

The register reset at a take
----------------------------

The top bench's new run ``reset_take`` sweeps the ``src_sof`` beat from 4 cycles before to 12 after the fall of
``axil_rst_n``, with the fall at both phases against ``axil_clk`` (34 points), and checks every read request, result
word and the registers after each. On the dispatcher of ``0f513bf``, which copied the set one ``clk`` edge after the
take, it fails::

    reset_take: sof 3 cycles after the axil_rst_n fall, fall after an axil_clk edge
    BENCH FAIL first differing read request 0
      got      araddr 0000000000 arlen 2
      expected araddr 0000100000 arlen 2

The register domain had cleared ``PENDING`` and the staged set at the take's edge, so the copy one edge later loaded
zeros. With the set's clock gate enabled by the take itself the run passes::

    reset_take: fall after an axil_clk edge: 8 points took the set before the register reset, 9 waited
    reset_take: fall one clk edge after an axil_clk edge: 7 points took the set before the register reset, 10 waited
    BENCH PASS

The bench may hold twelve runs, so ``frame_change``'s three frames joined ``normal``'s two in one run.
``signoff run --only lock,design,bench,coverage,mutants`` passes at the top with the same three mutant survivors as
before, and the four-state reset check passes.

scan_en in the flow and in shift mode
-------------------------------------

The top's flow now gives ``scan_en`` paths five capture periods with hold at the launching edge, as its scan ports
have, instead of a false path. The first clock-tree stage of this build read hold -3,160 ps at the scan-enable pins
of ``u_axil_regs`` and began to add hold buffers there: the hold multiplier counted launch periods of ``clk``, on
which ``scan_en``'s delay is given, so an ``axil_clk`` register's hold check stayed 3.4 ns after the launch. With
``-end`` both clocks' hold checks return to the launching edge. That build was stopped and started again from
synthesis. Sign-off's shift mode now leaves ``scan_en`` free with the scan ports' budget. At the partition, shift
mode reads setup +7.17 ns at SS from ``scan_en`` and hold +1.8 ps over all paths (met), and the whole run ended
SIGNOFF FAIL on its record alone (one exception fewer, 21,650 timed endpoints instead of 17,710, the 3,940 scan
flops' scan-enable pins); with ``--record`` it ends SIGNOFF PASS, 29 checks, with the figures of ``f139b0f``
(setup +3.6 ps, hold +1.8 ps, 78.34 mW, IR 0.397% on VDD and 0.353% on VSS fed at the top's vias).

The top's build
---------------

Placement reads setup -47.8 ps at SS on its estimate, at ``u_dispatcher/pin_ready`` (-22.7 ps in
runs/armyworm_me_route8.rst), with hold met. After the clock tree and the repairs at the first global route the
timer reads (``cts.log``, ``route_repair.log``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - clock tree, placement parasitics
     - -112.7 ps
     - -125.4 ps
     - -86.4 ps
   * - first global route, after its repairs
     - -103.4 ps
     - -126.9 ps
     - -89.9 ps

The worst setup path there runs from ``g_north[4]``'s source-stage valid register to the enable of
``g_north[5]``'s payload clock gate, a spine hop with a long wire whose gate takes its clock from the row trunk
before the register trees' padding, 578 ps earlier than the launching register. The hold miss at SS is ``src_sof``
into ``u_dispatcher/pin_sof``, whose clock arrived 153 ps after the register that the port budget counts from. The
route stage ended with no marker after its eight passes (15,974, 3,698, 3,171, 315, 7, 3, 3 and 0).

The ECO round
-------------

The round of ``a81d432`` (``eco.log`` of its first run) read on the extracted wires:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - extracted, before
     - -138.5 ps
     - -153.1 ps
     - -107.5 ps
   * - after the clock step
     - -138.5 ps
     - -111.7 ps
     - -90.6 ps
   * - after the repairs, with buffer removal
     - -224.9 ps
     - +10.2 ps
     - -5.7 ps
   * - after the repairs, without (``5b042d3``)
     - -136.7 ps
     - +10.2 ps
     - -2.2 ps

Its setup repair removed 33 buffers on the long spine wires and took the worst path, the payload gate's enable
above, from -152.8 to -224.9 ps::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -152.827 |   -95640.0 |    -2084.7 |     99 | u_dispatcher/pin_ready$_SDFF_PN0_/D
     222* |      33 |      50 |       14 |      0 |     4 |    -0.0% | -224.911 |   -95006.9 |    -3087.7 |     99 | u_dispatcher/g_north\[5\].u_source_stage/u_

and its route stopped on the kept-wires check, 3 of 31,995 kept nets having no wire. Each had kept its pins but
lost its wire to a delay cell that the hold loop had tried and removed again, so no rule counted it as touched.
The round now repairs setup without removing buffers, counts a net that had a wire and has none as touched, and
reads each hold path at once (the variant run without buffer removal had crashed on a path object that the next
corner's search had freed). Run again on the same extraction, it touched 1,230 nets, freed 2,905 kept nets over
740 changed cells, and its route of 4,135 nets went from 3,010 markers to 7 in 24 passes, with every one of the
31,944 held nets' wires the same as in ``route.odb``. The 7 are shorts, six on M3 and M5 in the spine at x 204.8
to 207.9 um, y 103.6 to 106.4 um, and one on M2 at (185.3, 404.1) um.

Sign-off of this layout
-----------------------

``signoff run signoff/armyworm_me.toml -j 12 --record`` on the final database of ``5b042d3``: SIGNOFF FAIL, 23
checks passing; failed: crossings, drc and clocks (the last only for a pending row that no longer fails); open:
routing, lvs, slack and electrical.

.. list-table::
   :header-rows: 1

   * - Item
     - ``45e30b3`` with the ECO of ``ca2e44c``
     - this layout
   * - setup at SS
     - -58.5 ps, 8 endpoints
     - -122.3 ps, 83 endpoints (``src_valid`` into ``u_dispatcher/pin_ready``)
   * - hold at SS / FF
     - met / -17.1 ps
     - -18.3 ps (``m_axi_arready`` into ``u_fetch/ar_fired``) / -17.3 ps (``g_north[4]`` into ``g_north[5]`` fill stage)
   * - ``scan_en`` in shift mode, setup / hold
     - not timed
     - +6,468.8 ps / +178.9 ps at SS, +7,468.6 ps / +51.2 ps at FF
   * - slew over 320 ps at SS
     - 39 pins
     - 20 pins (``u_axil_regs/wire5506/A`` 454.7 ps)
   * - clock slew and port-register skew
     - 62.9 ps at TT
     - met
   * - LVS shorts
     - 2
     - 7, at the ECO route's markers
   * - routing rule violations
     - 1,033
     - 987 (654 corner spacing, 276 end-of-line keep-out, 57 end-of-line spacing)
   * - DRC, rules stock blocks keep
     - not run
     - 630 (M2.S.6, M3.S.6, M4.S.2, M5.S.2) around x 190 to 208 um
   * - IR at the virus power
     - not run
     - 1.80% VDD, 1.72% VSS (limit 2.0%)
   * - power at the virus load
     - not run
     - 651.16 mW

The setup list now holds the crossing from ``PENDING`` into the set copy's clock gate at -49.3 ps, the path that the
repair made: ``take`` reaches the gate's enable from both sides of the dispatcher in one cycle. The crossings check
failed in shift mode on 761 crossings from the two reset pins, which test mode passes around their synchronizers;
with ``scan_en`` held at 1 the search had not reached them. An entry for shift mode (scheme other) was added, and
``signoff run --only crossings`` then passes.

The crossing paths' slack at zero offset between ``clk`` and ``axil_clk``, read with the sign-off's parasitics and
constraints (its own STA script with one report per direction added): at SS setup +36.1 ps from ``clk`` into
``axil_clk`` and -49.3 ps back, hold +105.7 and +93.6 ps; at FF setup +484.9 and +267.4 ps, hold +17.8 and +57.8
ps. *Armyworm-ME integration notes*, Clocks, gives the offset that they allow.

The project's own checks
------------------------

- ``make check-flat-timing``: setup -111.4 ps at SS (70 endpoints, ``g_north[4]`` into ``g_north[5]``'s fill-stage
  payload gate), hold -37.6 ps at SS (223 endpoints) and -25.4 ps at FF (280), in both modes. Fail.
- ``make check-skew``: 112.0 ps against 100 ps; the top's registers 895.8 to 971.6 ps, the partitions' 859.6 to
  957.3 ps. Fail.
- ``make check-slvt``: 16.2% at the top, 19.8% in the partition. ``make check-channels``: 17 channels, none over
  12.0 um. Pass.
- ``make check-instance-ir``: worst 1.190% at ``g_partition[4]``, VDD, against 3% at 1.25 times the virus power.
  Pass.
- ``make check-scan-shift-top`` on the final databases: 34 of 65,662 bits wrong, all on chain 33 (2,894 flops)
  from its first compared edge, the other 34 chains right. On the placed database of this build every chain
  passed. The cause was not read: a flop of chain 33 changed by a later stage, or a race of the zero-delay
  simulation behind the clock tree. Fail.
- ``make handoff`` built the views from this layout and both sign-off runs.

Not run or left open: the cause of the routing and DRC spacing violations and of chain 33's miss; a whole
sign-off run with the shift-mode crossing entry. The ECO round with buffer removal was not routed to the end of a
sign-off, only to its route's kept-wires stop.

.. figure:: armyworm_me_route9_placed.png

   The placed top of this build (``scripts/top_picture.py placement`` on ``placed.odb``).
