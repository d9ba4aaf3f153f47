Partition clock tree with its outliers placed, not yet routed
=============================================================

The partition's sign-off (``runs/search_partition_route3.rst``) failed on two clock-tree placements: the fill port's
``clkbuf_1_1__f_u_fill_port/beat_clk`` stood 14 um west of the 15 leaf buffers it drives (their registers were
clocked about 60 ps late, and hold failed by 9.6 ps at FF on ``u_fill_port/write_data``), and one row-aligner leaf
joined three registers 50 um away to its group (clock slew 82.3 ps at TT). A reading of the flow's clock-tree
database found more of both: tree buffers outside the box of their sinks (``clkbuf_4_10__f_u_source_buffer/odd_clk``
42 um from all six of its registers) and leaves whose registers fall in two groups far apart.

Change
------

``flow/search_partition/cts.tcl`` (commit ``5f9b190``) now runs ``tree_outliers`` after the tree builder and before
the SRAM branch is hung on the register tree:

- each tree buffer (``clkbuf_*``) that stands more than 5 um outside the box of its sinks moves to the nearest point
  of that box;
- the registers of each leaf are grouped (chained within 20 um); a group with no register within 30 um of the
  leaf's buffer gets a copy of that buffer at its centre, fed from the buffer's input.

Clock-tree stage
----------------

The trial (3 threads, separate folder) and the flow's run (8 threads, the project's build folder) gave the same
figures, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree of ``runs/search_partition_route3.rst``
     - Outliers placed
   * - Buffers moved, far groups given a copy
     - -
     - 20, 4
   * - Setup before repair / after repair
     - -104.4 / +10.4 ps
     - -125.0 / +10.1 ps
   * - Hold before repair, SS / FF
     - -63.9 / -64.7 ps
     - -41.8 / -66.6 ps
   * - Hold buffers, area added by hold repair
     - 4,157, +2.7%
     - 3,790, +2.5%
   * - Utilization after the stage
     - 52.3%
     - 52.2%
   * - Mean register clock arrival, SS / FF
     - 271.0 / 161.3 ps
     - 275.1 / 162.1 ps

The longest leaf nets after the change: the row-aligner leaf of ``span_clk`` that carried the three far registers
now drives its near group, and the three hang on a copy placed among them; ``clkbuf_1_1__f_u_fill_port/beat_clk``
stands inside the box of its 15 leaf buffers.

Routing stage
-------------

The flow's routing stage then ran from this clock tree (commit ``5f9b190``, 8 threads) and was stopped after 2 hours
27 minutes, still in an incremental global route. Its log up to then::

    timing at global route, before repair: setup -52.74 ps, hold -24.42 ps SS, -31.74 ps FF
    [INFO RSZ-0038] Inserted 138 buffers in 69 nets.         (slew, global-route parasitics)
    [INFO RSZ-0032] Inserted 238 hold buffers.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_fill_port\/active_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_output_clk

The route of ``runs/search_partition_route3.rst`` printed no GRT-0273, and its incremental global route after hold
repair took about 40 minutes. Setup at the global route is better than that route's -85.3 ps, hold before repair
worse (+3.4 ps SS and -15.7 ps FF there).

A second run of the stage's global route and repairs, with the clock tree's 43 non-default rules cleared (2 threads,
separate folder, stopped before the detailed route), gave the global route and slew repair in 15 minutes, but its
incremental global route after hold repair was still running after 69 minutes and was stopped. So the rules are not
the whole cause: with this tree the incremental route after hold repair takes longer than the 40 minutes it took
before, with or without them.

Not done: the detailed route, ECO, final stage, views and sign-off of this clock tree. The partition's views and
sign-off figures stay those of ``runs/search_partition_route3.rst`` (commit ``f930594``), which the top's final stage
and sign-off of this session take; the build folder was set back to that partition. The incremental global routes
need a cheaper path before this tree can be judged after routing (one global route after all repairs, or repairs
that place their buffers inside the global route's free capacity).
