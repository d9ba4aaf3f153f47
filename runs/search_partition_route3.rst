Partition routed with slew and hold repaired at the global route
================================================================

The partition's whole sign-off run of ``runs/search_partition_signoff2.rst`` missed slew on 235 pins (up to 630 ps,
on the 84 um nets from the source port's registers to the source buffer) and hold by 9.0 ps at FF, because the
routing stage of ``8a1c901`` repaired both with placement parasitics only. The routing stage of ``98592ef``
repairs slew and hold again at the global route's parasitics, each followed by an incremental global route, and
leaves setup to the ECO stage. This run took the partition from its clock-tree database through routing, the ECO,
the final stage and the abstract, then ran ``signoff run`` whole with ``--record``.

Routing stage
-------------

::

    [INFO RSZ-0038] Inserted 33 buffers in 17 nets.          (slew, placement parasitics, 10% margin)
    [INFO GRT-0096] Final congestion report: ... Total ... 0 / 0 / 0
    timing at global route, before repair: setup -85.29 ps, hold +3.44 ps SS, -15.68 ps FF
    [INFO RSZ-0038] Inserted 239 buffers in 94 nets.         (slew, global-route parasitics)
    [INFO RSZ-0032] Inserted 174 hold buffers.               (hold, 10 ps margin)
    timing at global route, slew and hold repaired: setup -81.03 ps, hold +17.42 ps SS, -19.18 ps FF
    [INFO DRT-0199]   Number of violations = 9996.  1521.  ...  12.  ...  0.
    [INFO DRT-0267] cpu time = 08:52:02, elapsed time = 01:16:22 (8 threads)
    utilization 52.6% (11612 of 22082 um2), wire 290,939 um

Both incremental global routes ended this time; the one after hold repair took about 40 minutes. The hold miss
that the global route's parasitics show after repair is the capture clock, not the data: see the hold section.

ECO stage
---------

``eco.tcl`` now also repairs hold without metal: the cells of each path short of 5 ps of hold slack take the next
slower flavour (SLVT to LVT, LVT to RVT), the launching register included, and a swap is undone when the worst
setup path through the cell falls below the 15 ps setup margin (or below its slack before, where that was less).
The first attempt read path points after a setup check had freed them and crashed (``sta::Path::prevArc``); the
pins are now read out before any swap.

.. list-table::
   :header-rows: 1

   * - Flow's extraction, after the routing stage
     - Before the ECO
     - After the ECO
   * - Setup at SS
     - -106.11 ps (TNS -3,279.56 ps)
     - -0.89 ps
   * - Hold at SS / FF
     - +1.10 / -16.70 ps
     - +4.27 / -9.89 ps
   * - Swaps
     -
     - 3 slew drivers and 220 setup cells to SLVT, 101 hold cells to a slower flavour; none moved
   * - SLVT share
     - 17.1%
     - 17.9% (``make check-slvt``)

Sign-off
--------

``signoff run signoff/search_partition.toml -j 6 --record`` on the final database::

    SIGNOFF FAIL search_partition (not signed off): 26 passed; failed: clocks; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... wire_length_um=2.9094e+05 power_mw=78.461 period_ns=0.8417 setup_slack_ns=0.001698
    hold_slack_ns=-0.009562 timed_endpoints=17710

.. list-table::
   :header-rows: 1

   * - Check
     - Before (``runs/search_partition_signoff2.rst``, run B)
     - This run
   * - Setup
     - +1.5 ps
     - +1.7 ps
   * - Hold at FF
     - -9.0 ps, 21 endpoints
     - -9.6 ps, 41 endpoints
   * - Slew at SS (320 ps)
     - 235 pins, worst 630 ps
     - 4 pins, worst 350 ps (``u_source_buffer/_1461_/A``)
   * - Clock slew at TT (60 ps)
     - passes
     - 3 pins at 82.3 ps, fails
   * - Static IR, VDD / VSS
     - 0.26% / 0.26%
     - 0.262% / 0.261%
   * - Power at the virus load
     - 78.4 mW
     - 78.5 mW
   * - Checks passed
     - 24
     - 26 (DRC on 51 of 252 windows, LVS, equivalence, gate-level simulation, mutants, IR among them)

What is left, read from the layout:

- Hold. The worst paths end at ``u_fill_port/write_data[*]``, from ``fill_data`` inputs and scan shift. Their
  capture clock arrives about 60 ps late: ``clkbuf_1_1__f_u_fill_port/beat_clk`` stands at x = 163 um and drives 15
  leaf buffers between x = 178 and 198 um over a 108 um net (81 ps from its output to the leaf's output at FF).
  The data paths already have their hold buffers in RVT, so no flavour is left to slow. The tree's placement at
  the port edge is what needs to change, which means a new clock tree and route.
- Clock slew. ``clknet_4_10__leaf_u_row_aligner/span_clk`` joins three registers at x = 167 um to a leaf buffer at
  x = 117 um with 110 um of wire. The tree builder put them in one cluster with registers 60 um away.
- Slew. Four pins, the worst on the source buffer at 350 ps; the other three are 1 to 2 ps over.

A clock-tree trial from the same placement, with ``-sink_clustering_max_diameter 30`` and ``repair_clock_nets
-max_wire_length 50`` (separate build folder, placement parasitics), brought the longest clock net's half-perimeter
from 170 um (the SRAM branch, long on purpose) and 140 um (a row-aligner leaf) down to 80 um, but left setup at
-8.6 ps after repair against +10.4 ps, with 4,259 hold buffers against 4,157. It was not taken. A second trial kept the clusters and
repaired only the register tree's wires over 50 um, before the SRAM branch is hung on it (8 long wires): the
longest register-tree net fell to 127 um and the port-edge leaves of ``beat_clk`` were split, setup after repair
was +8.2 ps, but hold before repair was -105.0 ps (against -64.7 ps) on the source SRAM's write data, and its
repair added 3.8% of area against 2.7%, which the 53% utilization cannot take. The long leaves at the port edge
and in the row aligner still need a narrower fix.

Not done: a buffer ECO for hold (it needs a global and detailed route of the touched nets, which took over 40
minutes for 174 buffers in the routing stage) and a new clock tree.

.. image:: search_partition_route3.png
   :width: 600
