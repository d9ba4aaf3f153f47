Top placement and constraints
=============================

The top's own cells were placed on the floorplan of the same name: port buffers, global placement at a density of
0.6, ``repair_design``, ``repair_timing -setup`` with ideal clocks, and detailed placement. Timing is at SS with
placement parasitics, against the partition's Liberty model from its placed database, so it is an estimate. The
runs in the table used the first abstract (208.332 x 117.18 um); the last section is the latest one.

The first placement failed by 1.5 ns, on paths that the functional mode never uses::

    g_partition[4].u_partition/scan_en (search_partition)  235.59 1745.92 -1510.33 (VIOLATED)
    u_dispatcher/head_valid$_SDFFE_PN0P_/D (DFFHQNx1_ASAP7_75t_L)  817.94 1044.88 -226.94 (VIOLATED)
    s_axil_wready (output)                843.40 2058.60 -1240.20 (VIOLATED)

The flow leaves ``scan_en`` and ``test_mode`` free, so that shift paths are timed and repaired, and the SDC gave
both an input delay of 300 ps. ``scan_en`` then had to reach all eight partitions within a core cycle, and
``test_mode`` reached the AXI4-Lite handshake outputs through the synchronizer bypass in half a cycle. Both pins
are static while the clocks run, so the flow now cuts paths that start at them; sign-off holds both by case
analysis as before.

The next misses were the scan ports: ``scan_in`` to the northern partitions, 700 um from the south edge, at
-427 ps. The partition's Liberty model times its scan pins whatever ``scan_en`` is, so sign-off would see the same
paths. Data moves on them only while shifting at 100 MHz, so the functional SDC now gives every path through a scan
port five periods of its capture clock (4.2 ns on ``clk``, 8.4 ns on ``axil_clk``), with hold at the launching edge.
The specification gives the ports themselves no budget. They were first set to 0 ps, which sign-off's sdc check
refuses (it wants a delay above zero), and now take the 300 ps of the source pixels beside them on the south edge;
with the shift allowance that moves no slack.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Worst endpoint
   * - First constraints, ``repair_design`` only
     - -1,510 ps
     - -342,300 ps
     - ``scan_en`` at partition 4
   * - Static test pins, scan ports at 0 ps
     - -427 ps
     - -13,859 ps
     - ``scan_in[1]`` at partition 4
   * - The same with ``repair_timing``
     - -346 ps
     - -1,175 ps
     - ``scan_in[1]`` at partition 4
   * - Scan ports over the shift period, with ``repair_timing``
     - -28 ps
     - -159 ps
     - ``u_dispatcher/port_ready``

Hold is +5.4 ps with ideal clocks. The remaining misses are the source port's handshake in the dispatcher:
``src_valid`` arrives 300 ps after the clock, and 230 ps more of wire take it to ``port_ready``, which the placer
put with the dispatcher's logic near the spine. Keeping the source port's registers at the south-edge pins, by a
region or by RTL that registers ``src_valid`` at once, should close it. The reset bound from ``rst_n`` also covers
the test-mode bypass in the flow, where the pin drives every register of the domain; it now meets 841.7 ps, with
9 ps to spare on ``m_axi_rready``.

Latest partition model
----------------------

With the latest abstract (201.15 x 113.13 um) the same flow ends at -338 ps of setup and -462 ps of hold. Neither
is the top's doing. The model asks for 811 ps of setup at every partition's ``src_valid`` (the required time is
5.9 ps after the edge), and it carries a clock tree path of 432 to 570 ps minimum and 3,438 ps maximum, written from
a placed database without a clock tree. In the hold analysis the timer then has the partitions' result outputs
change 467 ps before the clock edge::

    g_partition[4].u_partition/src_valid (search_partition)    5.88  343.91 -338.03 (VIOLATED)
         0.0    0.0 ^ g_partition[6].u_partition/clk (search_partition)
    -467.1 -467.1 v g_partition[6].u_partition/res_data[95] (search_partition)

Top timing waits for a model written after the partition's clock tree, and for the partition's source input to meet
its own 400 ps budget.

.. image:: armyworm_me_placed.png

The picture shows the top's cells by unit: fetch engine (blue) in slot 3 between the west pins and the corner,
dispatcher (red) at the corner and along the spine beside every partition, collector (green) along the spine,
registers (purple), predictor (orange) and window mapper (brown) at the corner.

Not run: clock tree, hold repair and scan stitching of the top's own chains, which leaves ``scan_in[34:32]`` and
``scan_out[34:32]`` unconnected. An early sign-off run on the synthesized netlist passed lock, constrained and
exceptions; its sdc check fails only for port entries (scan ports, the shift mode, drivers and loads) that the
top's sign-off configuration does not give yet. With those entries in a scratch copy of the configuration, the same
run ended SIGNOFF PARTIAL with all 21 sdc items passed.
