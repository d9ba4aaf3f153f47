Top rebuilt from a clean build: clocks held to M4 to M7, one detailed pass, the first whole sign-off run
======================================================================================================

On a new machine every stage of the top ran again from synthesis, with the partition abstract written from the
partition's clock-tree database (the partition's clock tree of commit ``5f9b190``, hold repaired with buffers
only). Synthesis to the clock tree took 15 minutes (8 threads). The scripts are those of commit ``3298d89``: the
floorplan starts every row of ports on a track, and both routing stages hold the clock nets to M4 to M7, which
``runs/armyworm_me_route.rst`` proposed for the late ``axil_clk`` trunk.

Clock tree
----------

::

    clk skew through the hierarchy, nominal 65.8 ps, derated 124.6 ps
    SS setup WNS -51.9 ps, hold WNS -3.6 ps;  FF setup WNS 114.8 ps, hold WNS 3.8 ps
    cells, hold repair: 5,914

The setup figure of the stage's own report is on the ``m_axi_arready`` to ``u_fetch/ar_address`` input paths;
a separate session that reads the constraints again after the tree (placement parasitics, SS) gives the worst of
them, ``u_fetch/ar_address[25]``, +0.6 ps, since the input budget follows the built tree.

Global route
------------

The flow's stage (the tree builder's 187 non-default rules kept, 8 threads) and a trial with the rules cleared
(4 threads, separate folder) started together from the same clock-tree database. The trial ended after 1 hour 49
minutes; the flow's stage had not ended after 1 hour 58 minutes and was stopped to free the cores. The trial's
route::

    clock trunk: 44 nets routed first, the longest against its span 1.34 times (clk_row_2_net)
    route_congestion.rpt: 1,490 gcells over capacity, 1,636 of overflow (1,207 horizontal, 429 vertical)

against 160 in 159 gcells for the route of ``runs/armyworm_me_route.rst`` (commit ``536a061``, clocks on M2 to
M7, rules kept). By x, 735 of the overflow lies at 180 to 200 um and 802 at 200 to 220 um, the spine and its port
bands; the nets most often named in the over-capacity gcells are ``row_data``, ``fill_data`` and the collector's
result chain, and 176 of the 1,490 gcells hold a clock net. Most of the excess is horizontal, on the layers that
the jogs from the spine's vertical buses onto the partitions' pins need, and held to M4 to M7 the clock nets take
their horizontal runs there too. The run does not separate that from the other changes (the rules, the partition
abstract, the ports on tracks), so the clock layers were taken back to M2 to M7 for the next run, which did not
lower the overflow (next section).

.. image:: armyworm_me_route2_congestion.png
   :width: 300

*The global route's worst layer in each gcell (``scripts/top_picture.py congestion``): the spine, and the fetch
port's logic spreading from the west edge at slot 3.*

Detailed route, one pass
------------------------

``flow/armyworm_me/route.tcl`` on the trial's guides (8 threads, 41 minutes)::

    ports onto tracks: 0 pins moved, at most 0.000 um
    [INFO DRT-0199]   Number of violations = 24137.
    unrouted nets 0
    Total wire length = 781649 um.

The ports now lie on their tracks, so the stage's guard moved none. Of the 24,137 markers, 8,177 are end-of-line
keep-outs, 5,340 shorts, 5,328 rechecks, 2,092 metal spacing, 1,814 end-of-line spacing and 1,151 cut spacing; by
place, 17,797 lie in the 12 um spine (x 201 to 213 um), 3,734 in the port bands beside it and 2,600 elsewhere, most
of those in the fetch port's logic at slot 3:

.. image:: armyworm_me_route2_violations.png
   :width: 300

Final stage
-----------

The final stage's three scripts ran outside make in the project's build folder on this route, with the partition's views
of ``runs/search_partition_route4.rst`` (commit ``c7e48fd``), since the stage stamps do not cover the trial's
global route (5 minutes). Timing on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, clk / axil_clk / port paths
     - Hold, clk / axil_clk
   * - SS
     - -88.8 / +331.7 / -72.4 ps
     - -120.0 / -110.3 ps
   * - FF
     - +116.0 / +464.9 / +100.9 ps
     - -74.6 / -89.0 ps

Slew is over the 320 ps limit on 16 pins, worst ``wire2820/A`` at 1,354 ps: the detours of an overflowing global
route. This layout is worse than that of ``runs/armyworm_me_route.rst`` in setup, slew and overflow, and about the
same in hold.

Whole sign-off run
------------------

``signoff run signoff/armyworm_me.toml -j 6`` (patience 8) on that final database, started at 16:27 with the
partition's views of ``runs/search_partition_route4.rst`` (first run). Its verdicts up to its DRC windows::

    PASS  size, design, coverage, bench (15 of 15), mutants, equiv, grid, macros, rtl, placement, power,
          parasitics, corners, constrained, exceptions, sdc
    OPEN  structure    fail constant_output: 13 constant outputs not listed under [[allow]]
                       fail unread_input: 72 unread inputs not listed under [[allow]]
    OPEN  crossings    fail unlisted/func: 14 crossings with no [[crossing]] entry
    OPEN  gatesim      0 of 22 items passed: search_sequencer.sv:673: Assertion failed in
                       armyworm_me_tb.dut.u_g_partition[2].u_partition.u_sequencer (at time 0)
    OPEN  electrical   slew/func/SS: 1636 pins over; worst u_axil_regs/wire2834/A 2.178 ns;
                       capacitance/func/SS: 27 pins over
    OPEN  slack        setup/func/SS: -0.42936 ns, u_fetch/error_hold[0] to u_axil_regs/fetch_error, 168 endpoints;
                       output_setup/func/SS: -0.16666 ns (s_axil_rdata[11]);
                       hold/func/FF: -0.075316 ns, u_fetch/g_carry[21].carry_byte[7] to
                       u_dispatcher/chain_data[943], 465 endpoints (the same in shift mode)
    OPEN  lvs          shorts: 1204 shorts (VDD to VSS among them)
    OPEN  clocks       port_skew/func/SS/clk: 0.066171 ns (at most 0.042085), 312 of 491 port registers;
                       slew/func/TT: 80.984 ps (at most 60) on 13 pins
    OPEN  ir           drop/VDD: 4.7749 % (at most 2) at g_partition[5]; drop/VSS: 4.7231 % at g_partition[4]

The rows of ``signoff/pending`` written before this run named every check, so the checks that now pass failed on
their rows (equiv, antenna, grid, macros, rtl, placement, power, parasitics, corners); those rows are gone. The run
was stopped at 18:12 in its DRC windows, 161 of 628 done in about 40 minutes, to leave the machine to the
partition's runs, so drc, routing, faults, goals and levels did not report.

What the run found, and what was done:

- The 13 constant outputs are ``m_axi_araddr[4:0]``, ``m_axi_arlen[7:2]``, ``s_axil_bresp[0]`` and
  ``s_axil_rresp[0]``, and the 72 unread inputs the register address bits 1:0, ``s_axil_wstrb`` and the source bits
  15:10 and 1:0 of each lane, all as *Armyworm-ME interface* has them (Top ports, Registers, Source stream). They are
  listed under ``[[allow]]``, and the 14 crossings (both reset pins into their synchronizers, and each partition's
  ``res_data[63]``, the constant COST[17]) under ``[[crossing]]``. ``signoff run --only structure,crossings`` on
  the same layout then passed both, but for their now empty pending rows, which came off.
- The gate-level simulation failed in all 22 runs at time 0: sign-off starts every register of the top's netlist
  at a random value (or all ones), so ``partition_rst_n`` from the dispatcher's registers was high over the
  partitions' random state at the first clock edge, and the search sequencer's window check fired. The RTL bench
  starts from its reset and passed. The check now starts at the first reset (``rtl/search_sequencer.sv``, the one
  RTL change since the freeze; ``doc/plan.rst``). ``signoff run --only gatesim`` then passed the 11 runs on the
  synthesized netlist in a separate checkout, where the final database was missing, and ``signoff run --only
  gatesim`` in the project's checkout passed all 22 runs, on the synthesized and the final netlist, but for the now
  empty pending row, which came off.
- Slew, setup, hold, the LVS shorts and the port skew follow from the route: 1,636 of global-route overflow and
  one detailed pass. The worst setup path is again the ``clk`` to ``axil_clk`` crossing of
  ``runs/armyworm_me_route.rst``.
- IR: sign-off feeds each partition its own run's 78.42 mW and reads 4.77% at the partitions, against 0.40% in the
  early run of ``runs/armyworm_me_ir_early.rst``, whose partition currents were spread. The grid needs the work
  that figure asks for; it was not started.

The next run
------------

Three changes came out of these runs, each on its cause:

- Hold repair at the top's clock tree may take the kit's delay cells, as in the partition: the clock-tree stage
  then added 2,722 cells for hold against 5,914, with setup -51.4 ps at SS in the stage's own report (the same port
  paths as above) and hold -26.5 ps at FF on four ``u_dispatcher`` source-port registers, which repair could not
  mend within its margin (RSZ-0064).
- The global route clears the tree builder's non-default rules: the trial with them cleared ended in 1 hour 49
  minutes, the stage with them kept had not ended after 1 hour 58 minutes, and in the partition FastRoute spent 20
  minutes or more on each rule it disabled (``runs/search_partition_route4.rst``).
- Clocks on M2 to M7 again, as above.

Its global route (the clock-tree stage and this one of commit ``569b0e8``, a separate checkout, 8 threads) took 1
hour 58 minutes::

    non-default rules cleared on 193 clock nets
    clock trunk: 44 nets routed first, the longest against its span 1.22 times (clk_row_2_net)
    route_congestion.rpt: 1,494 gcells over capacity, 1,643 of overflow (1,275 horizontal, 368 vertical)

By x, 706 of the overflow lies at 180 to 200 um and 855 at 200 to 220 um, as before. So neither the clock layers nor
the 3,192 fewer hold cells changed the overflow: the route of ``runs/armyworm_me_route.rst`` (160) and these two
(1,636 and 1,643) differ in the rules cleared, the partition abstract (written from the partition's clock-tree
database here, from its final database there) and the ports on tracks, and which of those raised it is not yet
found. Its detailed route was not run.

FastRoute's first route alone (no congestion iterations, 1 thread) on this clock-tree database::

    rules kept      usage 1,226,280   overflow 62,802   778,150 um
    rules cleared   usage 1,221,246   overflow 61,687   778,136 um

so the cleared rules are not the cause either; the first route of the clock-tree database of commit ``313ef6e``
(``runs/armyworm_me_route.rst``) had 72,127 of overflow before the iterations that brought it to 160, so this
placement starts lower and ends higher, and the iterations are where to look next.
