Top ECO round with parasitics for the changed nets and the register feeds balanced on the extracted wires
=========================================================================================================

Two runs of the ECO round (``make top-eco``) on the routed database of the build of ``90851e1``
(``runs/armyworm_me_route5.rst``; every stage before the ECO is unchanged, and so is the partition), each followed by
the final stage and the views. The first run is the round of ``99063c1``, whose sign-off run was stopped after its
timing checks; the second adds the clock step of ``flow/armyworm_me/clock_eco.tcl`` (commit ``e9df361``) and had a
whole sign-off run.

A correction to runs/armyworm_me_route5.rst
-------------------------------------------

That record (and the README after it) said that the ECO round, by routing every clock net again, moved the top's
register clocks about 50 ps later. It did not. Its two figures are different measures: 659.0 to 774.1 ps is the
register clock latency midway between early and late (the ECO log, as the constraints' ``::clock_arrival``
measures it), and 707.7 to 827.6 ps is the late arrival that ``make check-skew`` reads. Sign-off's own register
arrivals on the build after the round, midway, are 658.7 to 773.7 ps with a mean of 712.6 ps (``timing/func/SS``,
``sink`` rows), against 659.0 to 774.1 ps and 711.9 ps before it. The clock nets' routed length is 20,773.9 um in the
route stage's database and 20,774.6 um in the round's. What undid the round's -3.8 ps was its parasitics (below).

Parasitics of the changed nets
------------------------------

The round read the extracted wires and then repaired. A net that a repair splits or whose cell it resizes loses its
extracted parasitics, and with no estimate in place (EST-0027) it was timed as bare pins: the round judged its
repairs at -3.8 ps and sign-off found -99.8 ps on the same path. The extracted wires are now read over an estimate of
every net from placement (``estimate_parasitics -placement``, then ``read_spef``); a changed net takes the estimate
again, and every other net keeps its extraction. One session on the partition's routed database showed the order
works: an unchanged net kept its 0.0532 fF of extracted wire through ``repair_design``, and a long net that it
buffered went from 31.8 fF of extracted wire to 2.0 fF of estimate for the piece left to it, the new net after the
buffer taking 3.3 fF. The estimate's wire resistance and capacitance are the kit's
signal values times 1.3: on 615 nets of that database over 15 um long, the extracted wire capacitance was 1.09 times
the placement estimate at the median and 1.31 times it at the 90th percentile.

With the estimate in place, ``repair_timing`` stopped in its first pass with GRT-0703 under the incremental global
route that the round had opened. The round now opens none: after the repairs and the legalisation of the changed
cells, it routes the changed nets globally alone, every other net held special (as the trunk-first route of
``fastroute.tcl`` does), and then destroys every signal wire and keeps the guides for the detailed router, as
before.

Detours
-------

Of 34,787 signal nets in the route stage's database, 140 are routed over twice their half-perimeter plus 30 um, with
21,607 um of wire beyond it. ``u_dispatcher/_3193_``, the 65.9 fF net of the path that missed by 99.8 ps, spans
65.0 um and is routed over 277.5 um: its guides go down the spine to y 10 um, west to x 173 um, up M7 over a
partition to y 125 um and back east. The first global route (``route_repair.tcl``, whose parasitics the repairs
used) gave it 144.2 um of guides, the second (``route_global.tcl``, which the detailed router takes) 325.5 um.
Two trials of the second global route on 2 threads (the flow runs it on 8), with the timing-driven share of critical
nets set to 0 and to 10%, gave it 96.3 and 325.5 um, and -81.3 and -78.5 ps of setup at SS on their own global
route parasitics: no better overall, and not adopted.

First run: parasitics only (``99063c1``)
----------------------------------------

``eco.log`` of that run (the log was later overwritten by an interrupted restart of the stage; these lines were
read from it during the run)::

    extracted, before the ECO      SS setup -105.8 ps, hold -32.3 ps; FF hold -48.9 ps; 225 slew misses
    repair_design                  198 slew misses: 282 buffers in 197 nets, 64 cells resized
    repair_timing -setup           41 endpoints; 3 buffers, 2 removed, 31 resized (29 by threshold)
    repair_timing -hold            2 delay cells, FF -48.5 ps at u_dispatcher/pin_sof (RSZ-0064); 9 more at data pins
    after the repairs              SS setup +0.2 ps, hold +10.1 ps; FF hold -19.9 ps; 23 slew misses
    wires                          1,348 nets changed and routed globally, 36,334 signal nets' wires destroyed
    detailed route                 19,156 / 4,738 / 3,994 / 559 / 131 / 36 / 20 / 20 markers

Its sign-off run (``-j 6``, beside the second run's ECO), stopped after the checks below::

    PASS  lock, size, structure, design, equiv, bench, crossings, coverage, placement, gatesim, rtl, mutants,
          grid, macros, parasitics, corners, constrained, exceptions, sdc, power, ir
    OPEN  lvs          2 shorts (VDD to net3705, net4420 and net6411; VSS to a fill stage net)
    OPEN  electrical   slew over 320 ps on 39 pins at SS, 26 at TT, 23 at FF; worst u_dispatcher/_6001_/B 633.6 ps
    OPEN  slack        setup -84.9 ps at SS (17 endpoints; u_dispatcher/u_source_reset to source_partition[1]);
                       hold -20.5 ps at FF (4 endpoints, src_sof into u_dispatcher/port_beat[1]), -0.1 ps at TT
    OPEN  clocks       port-register skew 47.5 / 45.8 / 44.9 ps at SS / TT / FF (93 of 491 over at SS);
                       clock slew 65.6 ps at TT on 31 pins (u_axil_regs/s_axil_rdata)

The run was stopped after these checks, before drc, routing, levels, goals and faults had ended, to give the
second run's detailed router the memory (the two together held 41 of the machine's 47 GB). The router's own check
after the round had left 20 markers. Against the build before the round: setup -84.9 ps against -99.8, slew on 39
pins against 66. The worst slew is now at the load of the detoured net ``u_dispatcher/_3193_`` (``_6001_/B``):
286.8 ps at SS in the sign-off run of ``runs/armyworm_me_route5.rst``, 633.6 ps here; why its new route is worse was
not looked into. Hold at FF, met before, missed by 20.5 ps: the round's own hold loop had left one endpoint at
-19.9 ps.

Second run: the register feeds balanced on the extracted wires (``e9df361``)
----------------------------------------------------------------------------

The round of ``e9df361`` adds a clock step between the extraction and the repairs (``clock_eco.tcl``). The register
trees hang from six feed buffers that the clock-tree stage laid: ``clk_registers`` for the corner and slot 3, and
``clk_row_0`` to ``clk_row_4`` for the rows of the spine. The stage padded each feed so that its registers' mean
arrival met the partitions' (the mean arrival of their clock pins plus the insertion delay in their model), on
placement's estimate of M5 wires. On the extracted wires the feeds came apart, and the step pads or unpads each one
by whole stages to the same target, measured now; ``axil_clk``'s feed takes the stages of ``clk_registers``, which
holds the clk side of the crossing registers. The port budgets are then read again against the new mean. The
buffers behind register clock pins over 55 ps at SS are moved to the centroid of their sinks where they are alone on
their input net. ``eco.log`` (SS and FF loaded, 10 threads; the extraction, the step and the repairs took 9 minutes, the
detailed route 45)::

    feeds at SS: partition clock pins 475.8 ps, insertion delay 241.7 ps, target 717.5 ps, pad stage 22.0 ps

    feed             registers   mean, ps   to the target   stages
    clk_registers         2635      680.9           +36.6       +2
    clk_row_0              529      754.4           -36.9       -2
    clk_row_1              935      718.2            -0.7        0
    clk_row_2              683      756.6           -39.1       -2
    clk_row_3              498      740.4           -22.9        0 (no padding stage ahead of it, none alone after it)
    clk_row_4              512      728.9           -11.4       -1
    axil_clk_registers                                          +2, as clk_registers

    clock slew: 43 register clock pins over 55.0 ps at SS, the largest 68.9 ps;
                wire4611 moved 47 um to the centroid of its 14 sinks, clkbuf_3_2_0_axil_clk_regs 35 um to its 19;
                wire4610 left, since its input net has other sinks

                                     clk registers at SS          registers on port paths (511 as this step traces
                                                                  them), furthest from the mean
    extracted, before the round      659.0 to 774.1 ps (115.1)    +47.3 ps (u_dispatcher/port_block_y[0])
    after the clock step             690.7 to 763.5 ps  (72.7)    -19.8 ps

    extracted, before the ECO      SS setup -105.8 ps, hold -32.3 ps; FF hold -48.9 ps; 225 slew misses
    after the clock step           SS setup -105.8 ps, hold -17.8 ps; FF hold -39.9 ps
    repair_design                  198 slew misses: 282 buffers in 197 nets, 64 cells resized
    repair_timing -setup           27 endpoints; 8 buffers, 22 removed, 23 resized (14 by threshold)
    repair_timing -hold            3 delay cells, FF -22.2 ps at u_dispatcher/pin_sof (RSZ-0064); 4 more at data pins
    after the repairs              SS setup +0.8 ps, hold +10.8 ps; FF hold -7.0 ps (one endpoint); 23 slew misses
    wires                          1,430 nets changed and routed globally, 36,309 signal nets' wires destroyed
    detailed route                 19,430 / 4,839 / 3,911 / 477 / 104 / 38 / 19 / 19 markers

The clock step edits nets in the database directly, which the parasitics estimator does not follow: the first run
of this round stopped in ``repair_design`` with EST-0104 (inconsistent parasitics state). Every net is now estimated
again after the step and the extraction read over the estimate once more.

The router's 19 markers are 11 metal spacing and 5 shorts on M3, each against a VDD or VSS via stack under an M7
strap, and 3 rechecks on one net. 6 lie beside the spine's strap pair and 13 in slot 3 north of the inner corner.
12 of the 16 are on scan enable nets: each of these is driven by a BUFx24 and reaches 46 to 75 registers' enable
pins, some of them in registers placed under a stack. The grid connects M2 to M7 under every strap at every rail,
every 0.54 um, with a stack 0.27 um wide on M3 (``pdn.tcl``), so the enable pins under a stack have no room on M3.

.. image:: armyworm_me_route6_violations.png

*The router's 19 markers after the round, one square each, coloured by layer, drawn with ``scripts/top_picture.py``.*

Sign-off
--------

``signoff run signoff/armyworm_me.toml -j 11 --record`` on the final database of this run (the partition's views of
the build of ``90851e1``)::

    PASS  lock, size, structure, equiv, design, bench, coverage, crossings, placement, gatesim, rtl, mutants, grid,
          macros, power, parasitics, corners, exceptions, constrained, clocks, sdc, ir, drc, levels, goals,
          faults (26)
    OPEN  lvs          6 of 7: 2 shorts (VDD to net4420, u_axil_regs/_0785_ and u_predictor/_1249_; VSS to
                       u_dispatcher/g_row[2].u_fill_stage/_149_)
    OPEN  electrical   7 of 13: slew over 320 ps on 33 pins at SS, 23 at TT, 22 at FF (each mode); worst
                       u_dispatcher/_6001_/B 631.3 ps, then u_dispatcher/_5073_/C 576.5 ps; capacitance met
    OPEN  slack        33 of 36: setup -66.0 ps at SS, 19 of 16,057 endpoints, -899.5 ps in all
                       (u_dispatcher/u_source_reset/delayed_rst_n to source_partition[0]); hold -8.1 ps at FF in
                       both modes, 5 endpoints (src_sof to u_dispatcher/port_beat[1])
    OPEN  routing      4 of 7: the router's 16 markers with a supply (11 metal spacing, 5 shorts, all on M3)
    N/A   frozen, antenna, rebuilt, record (15 figures written to runs/signoff.csv)
    SIGNOFF OPEN armyworm_me (not signed off): 26 passed; open: routing, lvs, slack, electrical

It took 59 minutes on 11 jobs (DRC 58 of them, on 628 of the die's 3,139 windows, none judged; other windows,
``--seed``, were not run). Power at the virus load is 650.67 mW. The static drop meets 2.0%: 1.35% on VDD and 1.45%
on VSS from sign-off's voltage files (1.36% and 1.40% on ``runs/armyworm_me_route5.rst``).

The clock checks pass at every corner in both modes: port-register skew within 42.1 ps of the mean (49.7 ps at SS
before) and no clock pin over 60 ps at TT (63.2 ps before). A first run of this sign-off stopped at the clocks
check, since its pending row had nothing left to excuse (``nothing fails under the pending row``); the row was taken
out and the whole run made again. The run read the pending rows as they stood when it started, so the routing
row's text in its report still gave the figures of ``runs/armyworm_me_route5.rst``; the file now gives these.

The setup miss moved from the dispatcher's head path to its source reset net: ``u_dispatcher/_5048_`` (BUFx3) drives
75.9 fF with 283.4 ps of slew, and the BUFx16f after it takes 304.2 ps. Hold at FF misses by 8.1 ps on the source
port's start-of-frame into ``port_beat[1]``, the endpoint that the round's own hold loop left at -7.0 ps.

.. image:: armyworm_me_route6_ir_vdd.png
   :width: 300

.. image:: armyworm_me_route6_ir_vss.png
   :width: 300

*Static drop on VDD and VSS at the virus power from sign-off's voltage files, against 2.0% of 0.7 V, drawn with
``scripts/top_picture.py``.*

``make handoff`` ran on this layout with both sign-off runs.

Flat timing and skew through the hierarchy
------------------------------------------

``make -k check-flat-timing check-skew check-slvt check-channels`` on the final netlists and parasitics of both
levels of this build::

    SS func   setup -66.0 ps (20 endpoints), hold -3.8 ps (11; res_ready into u_collector/res_data[33])
    SS shift  hold -3.8 ps
    FF func   setup +164.0 ps, hold -12.9 ps (55; src_sof into u_dispatcher/port_beat[1])
    FF shift  hold -12.9 ps
    skew      125.1 ps (at most 100), 128.9 ps on runs/armyworm_me_route5.rst
    SLVT      partition 19.8% of 27,403 cells, top 17.4% of 36,255 cells (at most 28%)
    channels  17, each at most 12.0 um

    clk arrivals at SS, late (ps)           pins  earliest    latest    spread
    top                                     5792     741.1     823.8      82.7
    g_partition[3].u_partition              3949     698.7     763.0      64.3
    g_partition[0] and [5]                  3949     720.1     784.4      64.3

The hold into the south row's result stage from the partitions' result registers (-38.9 ps at SS before) is gone:
the row's feed now arrives two stages earlier. The top's own registers now spread over 82.7 ps (119.9 before), but
the step aims their mean at the partitions' mean, and the two spans together still reach 125.1 ps: every top
register arrives after the earliest partition register (698.7 ps), and the latest,
``u_dispatcher/g_north[5].u_fill_stage/stage_target[2]``, hangs below ``clk_row_3``, which the step could not
unpad.

Next
----

- Keep the wires of the nets that the round does not change. Routing every net again undoes repairs on nets that
  the router takes round the spine: the worst slew is at the load of ``u_dispatcher/_3193_`` (65.0 um between its
  pins, routed over 277.5 um in the route stage), 286.8 ps before the round and 631.3 ps after it, and the setup
  miss moved to the dispatcher's source reset net, a BUFx3 that now drives 75.9 fF.
- Aim the feeds so that the top's span sits inside the partitions' rather than at their mean, and let ``clk_row_3``
  give up a stage after its feed: on these figures one stage earlier for every feed alone would leave 103.1 ps
  (719.1 to 801.8 ps against 698.7 ps).
- Keep registers out from under the via stacks of the M7 straps (a placement blockage on the stack columns), or
  thin the stacks, where the router's markers and the LVS shorts stand.

