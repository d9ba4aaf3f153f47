Top with a repair at the global route's parasitics, clocks on M4 to M7 and an ECO round on the extracted wires
===============================================================================================================

The whole flow of commit ``90851e1`` rebuilt from an empty build folder: the partition to its final database and
views (``make partition-final partition-abstract``, 8 threads, 26 minutes; the same 232 ECO swaps as ``f139b0f``), its
whole sign-off run again (``signoff run signoff/search_partition.toml -j 4``, 14 minutes: SIGNOFF PASS with 30 checks,
setup +3.569 ps, hold +1.754 ps, 78.343 mW, the figures of ``f139b0f``), then the top from synthesis (``make
top-final top-abstract``, 8 threads, 10 for detailed routing). Against ``runs/armyworm_me_route4.rst`` the top's routing changed in four ways:

- Clock nets are routed on M4 to M7 (``top_route_settings`` in ``flow/armyworm_me/fastroute.tcl``), the layers
  whose resistance is near M5's, on which the clock-tree stage balances; before, they took M2 to M7.
- A first routing session (``flow/armyworm_me/route_repair.tcl``, ``make top-route-repair``) routes every net
  globally in one pass, repairs slew and capacitance (20% margin), setup and hold at the global route's parasitics,
  legalises only the new and resized cells, and writes the database that the global route of the detailed router
  (``route_global.tcl``) routes again from scratch, as in the partition.
- The stages after the tree propagate the clocks before they estimate the wires and read the constraints
  (``read_built_tree_constraints`` in ``flow/armyworm_me/repair.tcl``). Read with ideal clocks first, the clock nets
  had taken the signal wires' estimate, and the port budgets of the constraints had referred to those arrivals.
- The ECO round on the routed database (``flow/armyworm_me/eco.tcl``, ``make top-eco``) now runs, and the final
  stage takes its database.

Constraints after the tree
--------------------------

One session on the clock-tree database, SS only (the same database, the same commands but for the order)::

    clocks as first read (ideal), then M5 estimate:  clk registers 423.0 to 620.5 ps, hold WNS -95.6 ps
    clocks propagated before the M5 estimate:        clk registers 696.6 to 761.4 ps, hold WNS  -3.4 ps

The second agrees with the clock-tree stage's own report (69.4 ps nominal skew through the hierarchy, hold -2.3 ps).

Repair at the first global route
--------------------------------

``route_repair.log`` (SS and FF loaded; the global route of every net in one pass took about 18 minutes, without a
congestion report)::

    clock tree, placement parasitics   SS setup  -7.3 ps, hold  -5.5 ps; FF hold -25.8 ps
    first global route                 SS setup -56.6 ps, hold  -3.5 ps; FF hold -27.8 ps; 666 slew, 14 cap misses
      clk registers at SS 716.0 to 794.1 ps (78.1 ps), axil_clk 781.6 to 810.3 ps
    repair_design                      563 slew misses: 896 buffers in 459 nets, 333 cells resized
    repair_timing -setup               SS setup -0.8 ps (5 buffers, 23 cells resized, 2 buffers removed)
    repair_timing -hold                3 delay cells; FF hold stays at -28.0 ps (RSZ-0064)
    after repair                       SS setup -0.8 ps, hold -4.3 ps; FF hold -28.0 ps; 8 slew misses

The hold that repair could not mend is ``src_sof`` into the source pin register ``u_dispatcher/pin_sof`` at FF.

A first try of this session kept the global route of ``route_global.tcl`` (clock nets first, then the signals): the
router then holds only the second pass in memory, the clock nets had no route for the parasitics (clk registers 473.7
to 654.5 ps) and ``repair_design`` stopped on a net whose route reached one of its two pins (RSZ-0074). Reading the
guides back gives the router no routes for parasitics (GRT-0008). Both are recorded in ``route_repair.tcl``.

Global and detailed route
-------------------------

``route_global.tcl``, clock nets first (44 trunk nets, the longest 1.30 times its span; 1,505 others), about 20
minutes: FastRoute reported congestion on 6 gcells of M6 in the spine at y 294 to 297 um, each one track over
(``route_congestion.rpt``). ``make top-route``, eight passes on 10 threads, 26 minutes::

    [INFO DRT-0199]   Number of violations = 17959.
    [INFO DRT-0199]   Number of violations = 4542.
    [INFO DRT-0199]   Number of violations = 3707.
    [INFO DRT-0199]   Number of violations = 449.
    [INFO DRT-0199]   Number of violations = 113.
    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 24.

The 24 markers lie where they lay before: 14 beside the spine's M7 strap pair (x 206.2 to 208.0 um, y 108 to 145
um, and one at y 233 um), 10 in slot 3 north of the inner corner (x 161 to 200 um, y 361 to 425 um), on M3 but two
on M5.

Extracted, before the ECO
-------------------------

``eco.log``, on the routed database with the kit's extraction rules::

    SS setup -105.8 ps (TNS -153.0 ps), hold -32.3 ps; FF hold -48.9 ps (TNS -582.3 ps); 225 slew misses
    clk registers at SS 659.0 to 774.1 ps (115.1 ps), at FF 383.5 to 475.8 ps
    axil_clk registers at SS 764.8 to 813.4 ps

Against the build of ``runs/armyworm_me_route4.rst`` (setup -175.6 ps, 1,347 slew pins, hold -65.0 ps at FF in
sign-off) the repair at the global route halved the misses, but the register clocks still spread over 115.1 ps at
SS, against 78.1 ps at the global route and 64.9 ps at placement. The clock layers were not the cause, or not the
whole of it.

By the trunk feed that each register hangs from (one session on the extracted wires, SS, on the route stage's
database of an earlier build of the same scripts, whose ``eco.log`` gave the figures above to the last digit)::

    feed            registers   earliest     mean   latest   rows of cells, y
    clk_registers        2969      659.0    697.8    763.5   289 to 704 um
    clk_row_0            1302      694.1    724.5    769.9    55 to 587 um
    clk_row_1             798      698.4    725.8    774.1    99 to 352 um
    clk_row_2             415      747.7    753.3    761.2     1 to 109 um
    clk_row_3              99      706.8    709.0    717.8   603 to 670 um
    clk_row_4             209      676.0    701.3    728.4   370 to 571 um

Below ``clk_registers``, the trees of slot 3 and the corner (``u_fetch``, ``u_mapper``, ``u_predictor``, the
dispatcher's root gate and the free-running ``clk_regs`` tree, 1,000 registers on the last) lie at 659 to 698 ps,
and the gated stage trees of the rows north of the corner at 715 to 764 ps. Several gated stage trees span
150 um or more of the spine (one row's fill stage from y 55 to 213 um), since the placer spreads a stage's registers
along it. The tree stage had balanced all of them on the M5 estimate; routed, the compact trees of slot 3 came out
30 to 70 ps early.

By register tree (the root of each tree below its feed from the trunk; the same session)::

    tree (feed)                                   registers   SS arrival, ps     where
    u_predictor, u_dispatcher root, u_mapper,     1,900       659 to 698         slot 3 and the corner
      u_fetch, clk_regs (clk_registers)
    u_dispatcher set and stage trees (rows 0, 1)    1,040       694 to 744         spine, y 99 to 420 um
    stage trees north of the corner                   930       715 to 764         spine, y 372 to 704 um
    row 2 (south edge) and stage trees of row 2       820       748 to 774         spine, y 1 to 352 um

ECO
---

``make top-eco`` (``flow/armyworm_me/eco.tcl``, SS and FF loaded, 10 threads; extraction and repairs about 13 minutes,
the detailed route 37 minutes)::

    extracted, before the ECO      SS setup -105.8 ps, hold -32.3 ps; FF hold -48.9 ps; 225 slew misses
    repair_design                  198 slew misses: 175 buffers in 198 nets
    repair_timing -setup           SS setup -3.8 ps at u_dispatcher/head_data[26] (36 cells resized, 1 cloned)
    repair_timing -hold            6 delay cells; FF hold -53.7 ps at u_dispatcher/pin_sof (RSZ-0064)
    delay cells at the data pins   5 kept in 6 rounds, each round 2 endpoints short; 1 endpoint left
    after the repairs              SS setup -3.8 ps, hold +10.1 ps; FF hold -4.8 ps; 30 slew misses
    wires                          1,267 nets changed, the wires of all 36,336 signal nets destroyed, guides kept

The repairs' figures are on the extracted wires for the nets that did not change and on wire-load estimates for the
new ones (EST-0027); the sign-off run below extracts the routed result. The detailed route after the round::

    [INFO DRT-0199]   Number of violations = 19167.
    [INFO DRT-0199]   Number of violations = 4708.
    [INFO DRT-0199]   Number of violations = 3880.
    [INFO DRT-0199]   Number of violations = 536.
    [INFO DRT-0199]   Number of violations = 129.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 25.

25 markers (14 shorts, 11 metal spacing; 21 on M3, 3 on M2, 1 on M5), in the places of the route before the round:
15 beside the spine's M7 strap pair (x 206.2 to 208.0 um; y 117 to 139, 179, 251 and 543 um) and 10 in slot 3 north
of the inner corner, 7 of the shorts to VDD or VSS.

.. image:: armyworm_me_route5_violations.png

The first run of the round stopped in its hold step: ``insert_buffer`` appends a number to the name that it is given,
so the delay cell was not found by its name, and the ``remove_buffers`` that followed got an empty list (which strips
every buffer) and stopped the round with GRT-0703. The round now finds the cell as the pin's new driver and stops
with an error if that is not the cell it inserted.

Sign-off
--------

``signoff run signoff/armyworm_me.toml -j 11 --record`` on the final database of this build (the partition's views
from the same build, whose own whole run repeated SIGNOFF PASS)::

    PASS  lock, size, structure, equiv, bench, design, coverage, placement, crossings, grid, gatesim, macros, rtl,
          mutants, parasitics, corners, power, constrained, exceptions, sdc, ir, drc, levels, goals, faults (25)
    OPEN  lvs          6 of 7: 3 shorts (VDD, VSS and partition_res_data[685] to top nets beside the strap pair)
    OPEN  electrical   7 of 13: slew over 320 ps on 66 pins at SS, 32 at TT, 30 at FF (each mode)
    OPEN  slack        35 of 36: setup -99.8 ps at SS, 19 of 16,057 endpoints, -373.8 ps in all; hold +1.745 ps
    OPEN  clocks       11 of 16: port-register skew 49.7 / 47.5 / 46.3 ps at SS / TT / FF (at most 42.1, 90 of 491
                       port registers); clock slew 63.2 ps at TT on 30 pins (at most 60), u_axil_regs/s_axil_rdata
    OPEN  routing      4 of 10: the router's 25 markers (14 shorts, 11 metal spacing)
    N/A   frozen, antenna, rebuilt, record (15 figures written to runs/signoff.csv)
    SIGNOFF OPEN armyworm_me (not signed off): 25 passed; open: routing, lvs, slack, clocks, electrical

It took 1 hour 2 minutes on 11 jobs (DRC 56 minutes of it, on 628 of the die's 3,139 windows, none judged;
other windows, ``--seed``, were not run). Power at the virus load is 650.58 mW with each partition at the 78.34 mW
of its own run. Every miss has its row in ``signoff/pending``, so the verdict is OPEN, against FAIL with 23 checks
passing on ``runs/armyworm_me_route4.rst``.

The ECO round's figures did not hold. Hold is met at every corner in both modes (-65.0 ps at FF on
``runs/armyworm_me_route4.rst``) and capacitance is met, but setup misses by 99.8 ps at SS on the path that the round
had repaired to -3.8 ps: ``u_dispatcher/head_valid`` to ``head_data[26]``, through ``_6000_`` (OA211x2) driving
65.9 fF into one AO21x1 (286.8 ps of slew, 272.1 ps of delay in the AO21x1). The round's repairs were timed on the
extracted wires for the nets that did not change and on wire-load estimates for its new nets (EST-0027), and it
then destroyed and routed again every signal and clock net, not only the 1,267 it had changed. Slew is over on 66
pins at SS (worst 901 ps into ``u_dispatcher/g_row[1].u_source_stage/stage_data[0]``, then 762.5 ps at the input of
the round's buffer ``wire8508``), against 1,347 on the build before.

The static drop meets 2.0%: 1.36% on VDD and 1.40% on VSS from sign-off's voltage files (1.43% and 1.35% before).

.. image:: armyworm_me_route5_ir_vdd.png
   :width: 300

.. image:: armyworm_me_route5_ir_vss.png
   :width: 300

*Static drop on VDD and VSS at the virus power from sign-off's voltage files, against 2.0% of 0.7 V, drawn with
``scripts/top_picture.py``.*

Flat timing and skew through the hierarchy
------------------------------------------

``make -k check-flat-timing check-skew check-slvt check-channels`` on the final netlists and parasitics of both
levels of this build::

    SS func   setup -99.8 ps (20 endpoints), hold -38.9 ps (185)
    SS shift  hold -38.9 ps
    FF func   setup +174.8 ps, hold -23.3 ps (228)
    FF shift  hold -23.3 ps
    skew      128.9 ps (at most 100), 137.7 ps on the build of runs/armyworm_me_route4.rst
    SLVT      partition 19.8% of 27,403 cells, top 17.6% of 36,137 cells (at most 28%)
    channels  17, each at most 12.0 um

    clk arrivals at SS (ps)                 pins  earliest    latest    spread
    top                                     5792     707.7     827.6     119.9
    g_partition[3].u_partition              3949     698.7     763.0      64.3
    g_partition[0] and [5]                  3949     723.3     787.6      64.3
    (the other five partitions 707.9 to 708.3 earliest)

The worst hold at both corners is from a partition's result register (``g_partition[7].u_partition/res_data[31]``)
into the south row's result stage (``u_collector/g_row[2].u_result_stage/word_data[31]``). Sign-off, which times the
partitions by their Liberty views, meets hold; flat timing does not. The top's registers were 659.0 to 774.1 ps on
the extracted wires before the round and 707.7 to 827.6 ps after it: routing every clock net again moved them about
50 ps later without narrowing their spread (115.1 and 119.9 ps).

*Correction (runs/armyworm_me_route6.rst): the two ranges are different measures, the first midway between early and
late, the second the late arrival. Sign-off's midway arrivals after the round are 658.7 to 773.7 ps, and the clocks
did not move.*

Next
----

The ECO round must keep the wires of the nets that it does not change, or its own repairs are undone by the routing
after it. Its first form, which destroyed only the changed nets' wires, stopped the router in an earlier
run of the round (``flow/armyworm_me/eco.tcl`` records it: 6,176 nets read back as broken, then a
segmentation fault); that has to be found before the round can run that way. The register trees
of slot 3 and the corner (``clk_registers``) come out of routing 30 to 70 ps earlier than the rows' trees that the
tree stage balanced them to on the M5 estimate; balancing them on the routed clock wires is what the skew through
the hierarchy and the port-register skew need. The router's markers beside the spine's strap pair are unchanged by
three builds and need a change of the grid there.
