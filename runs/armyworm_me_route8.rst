Top rebuilt with the grid's outer pairs, the port buffers back and an ECO that keeps the router's patches
=======================================================================================================

The top rebuilt from its grid stage at commit ``45e30b3`` (the partition unchanged, the build of ``90851e1``), with
the ECO round of ``ca2e44c``. The sign-off run of the layout of ``cc8b7e7`` (runs/armyworm_me_route7.rst) had four
misses whose causes were found first, each in the flow.

Kept nets lost the router's patches
-----------------------------------

The 20,344 Min Area violations on M2 lay at the via stacks of nets that the ECO round had kept. The round ran
``extract_parasitics`` in the session that then wrote ``eco_pre_route.odb``, and extraction orders every net's
wire again, which drops the detailed router's patches (``RECT`` codes of the wire). For ``affine[0]`` the wire had 45
codes in ``route.odb`` and 18 in ``eco_pre_route.odb``, the patch at 181.197 411.525 um among those lost. The
partition's final stage already writes its database before it extracts, for this reason. The extraction for the ECO
now runs in a session of its own (``flow/armyworm_me/eco_extract.tcl``) whose database is not written.

``scripts/kept_wires.py`` compares each net's wire codes between two databases. The ECO route now runs it on every
held net against ``route.odb`` before it writes ``eco.odb``, and stops on any difference. On the layout of
``cc8b7e7`` it reports 34,216 of 34,257 kept nets changed (the extracted session's loss); on the round of
``ca2e44c`` run on the same routed database, 0 of 31,572, after 47 nets that the repairs removed were left out.

The port buffers
----------------

Sign-off found 37 ports without a port buffer. The placement stage meant to remove the 14 synthesis buffers of the
local reset trees, but passed its list to ``remove_buffers`` as one argument. The name matched no instance
(STA-0349), and ``remove_buffers`` then removed all 2,995 buffers (RSZ-0026), the 628 port buffers among them. That
layout had reached -6.1 ps of setup at SS and a route stage without a marker, so the stage now removes every buffer
after global placement on purpose and then buffers the ports again (2,995 removed, 628 put back).

The ECO route's markers
-----------------------

Of the 15 shorts that the ECO route had left, 14 lay on a new, resized or moved cell, between a touched net and a
held one: the held net's wire had been laid before the cell stood there, over what are now its pins. The ECO route
now also routes again every kept net whose wire on M1 to M3 crosses such a cell, and may take 23 router passes
instead of 7. On the routed database of ``cc8b7e7`` with the round of ``ca2e44c``, 2,668 kept nets over 630 changed
cells were freed, and the route of 3,757 nets went 2,582, 1,967, 427, 149, 51, 41, 41 and then to 0 markers. It took
57 minutes on 6 threads while other runs shared the machine.

Hold at FF and the clock slew
-----------------------------

The ECO's own hold loop had placed delay cells only at the failing endpoint, whose other paths had no setup slack
to give, so five endpoints stayed short (-9.9 ps at FF on the round's timer; sign-off read -14.1 ps from ``src_sof``
into ``u_dispatcher/port_beat[1]``). The loop now tries each data pin of the worst hold path, from the endpoint
back, and keeps a cell where the setup slack through that pin stays 10 ps or more; it also counts an endpoint as
short below +5 ps. On the routed database of ``cc8b7e7``: 29 delay cells, hold +5.5 ps at FF and +10.7 ps at SS on
the round's timer.

Clock slew had read 60.5 ps at TT on ten registers behind ``wire5051``, a BUFx6f 35 um from its sinks whose input
net has other sinks, so the clock step had left it in place. Such a buffer now takes the next stronger buffer of its
flavour (BUFx12f here).

The partitions' supply at the outer edges
-----------------------------------------

With the partition's own IR run fed only where the top's M7 straps via down onto its M6 pins (review finding S5;
``scripts/partition_sources.py``), the partition read 0.710% of VDD drop against 0.4%, beside its west window SRAMs.
The top's M7 pattern runs from each column's port edge, and left its last VDD strap 15.2 um (west column) and
10.7 um (east column) short of the outer edge. One more pair now stands at each outer edge. With the west pair's VDD
strap 1.6 um in, the partition read 0.3997%; with it 5 um in, 0.397% on VDD (now at the source SRAM) and 0.353% on
VSS (``signoff run signoff/search_partition.toml --only power,ir``, 399 feed points a rail).

This build
----------

Placement reads setup -22.7 ps and hold +10.8 ps at SS on its estimate (``place.log``), and the route stage ended
with no marker: 15,886, 3,751, 2,983, 197, 24, 2, 2 and 0 violations over its eight passes (``route.log``). The
repairs at the first global route left -44.2 ps of setup at SS and -90.1 ps of hold at FF on its parasitics
(``route_repair.log``), as in the earlier builds of this flow.

The ECO round, from the round's own timer (``eco.log``):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - clk register spread at SS
   * - extracted, before
     - -76.5 ps
     - -37.9 ps
     - -49.1 ps
     - 124.2 ps
   * - after the clock step
     - -96.1 ps
     - -8.2 ps
     - -30.0 ps
     - 76.2 ps
   * - after the repairs
     - -38.3 ps
     - +10.6 ps
     - +5.2 ps
     -

The ECO route held 31,589 nets, freed 3,179 kept nets over the 753 new, resized or moved cells, and routed 4,520
nets in 24 passes: 9,897, 3,007, 2,510, 501, 157, 106, 69, 60, 60, 11, 10, 10, 6, 6, 4, 4, 4, 36, 21, 21, 21, 4, 4
and 4 violations. The 4 left lie at one place in the spine beside partition row 1 (x 205.4 to 206.8 um, y 134.3 to
134.9 um, M2): a short and three end-of-line keep-outs between ``partition_res_data[100]`` and ``[105]`` and two
nets of ``u_collector/g_row[1].u_result_stage``. The comparison of the 31,589 held nets with ``route.odb`` found no
difference (37 nets that the repairs removed left out). Both ECO sessions together took 1 hour 2 minutes on 10
threads.

The clock step moved two clock buffers to their sinks and replaced ``wire5905`` (the BUFx6f of the earlier
``wire5051``, which shares its input net) by a BUFx12f. The hold loop put 38 delay cells on data paths, most in
front of a gate input between ``src_sof`` or ``src_data`` and a dispatcher port register, not at the register. The
round touched 1,341 nets (644 new, 546 rewired, 151 on a new, resized or moved cell).

Sign-off of this layout
-----------------------

``signoff run signoff/armyworm_me.toml --only routing,lvs,slack,clocks,electrical -j 10`` (SIGNOFF PARTIAL, every
group open), and the project's skew
and SLVT checks, on this layout. DRC, IR, power, flat timing, the instance IR sums and the hand-off views were not
run on it.

.. list-table::
   :header-rows: 1

   * - Item
     - ``cc8b7e7``
     - this layout
   * - setup at SS
     - -6.1 ps, 2 endpoints
     - -58.5 ps, 8 endpoints (``u_dispatcher/height_blocks[1]`` into ``port_last_y[7]``)
   * - hold at FF
     - -14.1 ps, 15 endpoints
     - -17.1 ps, 3 endpoints (``g_north[4]`` into ``g_north[5]`` fill stage)
   * - hold at SS
     - -7.3 ps
     - met
   * - slew over 320 ps at SS
     - 10 pins
     - 39 pins (``u_axil_regs/wire5739/A`` 488.3 ps)
   * - ports without a buffer
     - 37
     - 0
   * - clock slew at TT
     - 60.5 ps, 6 pins
     - 62.9 ps, 6 pins
   * - LVS shorts
     - 16
     - 2
   * - skew through the hierarchy (``make check-skew``)
     - 125.1 ps (``e9df361``)
     - 107.7 ps
   * - SLVT share (``make check-slvt``)
     - 17.4% (``e9df361``)
     - 15.9%

The setup and slew misses grew against ``cc8b7e7``; their paths were not yet read. The clock slew behind the
upsized buffer grew too, so the stronger driver is not the cure there, and its wire (35 um to the sinks) has to be
shortened instead. The routing check reads 1,033 rule violations (25,297 on ``cc8b7e7``, none of them Min Area now): 699 corner
spacing on M2 to M6, 279 end-of-line keep-out and 55 end-of-line spacing on M2 to M5, most in the spine at x 204 to
209 um, where the router's own check had found none but the ECO's 4; their cause was not read.

Build notes
-----------

A comment added to ``constraints/armyworm_me.func.sdc`` while this build ran (the assertions behind its exceptions)
changed an input of the top's synthesis, and the next ``make`` started the whole top again from synthesis. It
repeated synthesis, the floorplan, the grid, scan, placement and the clock tree (placement again read -22.65 ps,
+10.80 ps and -78.66 ps of TNS, and the tree 44, 1,309, 694 and 2,573 cells by kind, the figures of the first run)
and was stopped in its repair at the first global route. The stamps of the stages from synthesis to the route stage
were then written without a rerun, and the ECO round ran on the route database of the first run. The partition's
stamps from placement on were rewritten the same way after a comment in ``constraints/search_partition.scan.sdc``.
A clean build runs every stage.

.. figure:: armyworm_me_route8_placed.png

   The placed top of this build (``scripts/top_picture.py placement`` on ``placed.odb``).
