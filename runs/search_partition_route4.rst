Partition routed from the clock tree with its outliers placed
=============================================================

The clock tree of ``runs/search_partition_cts2.rst`` (commit ``5f9b190``) could not be routed in the stage of that
record: its incremental global route after hold repair ran for over two hours. This record is of the runs that found
why, and of the routing stage that came out of them. All ran in the project's build folder on a new machine, from a
clean build (synthesis to placement took 6 minutes, the clock tree 3), 8 threads.

One global route after the repairs, in the same session
-------------------------------------------------------

The routing stage (commit ``3298d89``) replaced the two incremental global routes by a second global route of every
net after the slew and hold repairs. A trial on the flow's own small example design had shown that two global
routes in one session work. On the partition the second route did not end: FastRoute ran its 50 congestion
iterations, then disabled the non-default rule of ``clk`` (GRT-0273) and ran another 50, at about a minute an
iteration, and was stopped after 26 minutes. Clearing the tree builder's 43 non-default rules (commit ``52053ae``)
let it end after its 30 iterations, but not well::

    first global route    331,594 um   0 overflow   setup -41.0 ps
    second, same session  367,770 um   305 overflow setup -982.8 ps, hold -42.7 ps SS, -47.9 ps FF

Two sessions
------------

Since a router's state left over from the first route was a possible cause, the stage was split (commit
``2c4851f``): ``route_repair.tcl`` routes globally, repairs slew and hold at those parasitics and writes
``route_repair.odb``; ``route.tcl`` reads it in a new session and routes every net again. The second route in a
fresh session gave the same picture (365,219 um, 298 of overflow, setup -786.3 ps, hold -47.9 ps at FF), so the
state was not the cause. The repaired database itself, at placement parasitics, had setup +9.5 ps and hold +8.6 ps
at FF.

The cause: hold buffers at the fill port's edge
-----------------------------------------------

Every overflowing gcell of that route lay at x 190 to 200 um and y 30 to 70 um, at the east edge where the fill
port's 256 data inputs enter, inside the 30 um port band whose M6 belongs to the top. Counting cells by name in the
two databases::

    clock tree        hold* 1,703 at the partition's top level (plus 2,032 in its units)
    after the repairs hold* 2,379 at the top level

so the hold repair at the global route's parasitics (hold -32.0 ps at SS and -23.9 ps at FF before it, on scan
inputs and on ``fill_data``) added about 680 buffers, most of them beside the fill port's registers, and the
router then sent the nets through that patch round it (the longest guides ran 516 um for a 201 x 113 um block). Two
trial global routes on the repaired database, one with every layer's adjustment lowered (0.4, 0.3, 0.15, 0.15) and
one with an adjustment of 0.1 over the east 20 um, still had overflow after 15 and 7 of their iterations, and were
stopped: more tracks in the patch do not absorb it.

Delay cells for hold
--------------------

The platform's ``*xp*`` pattern, which the flow keeps from synthesis, bars the kit's delay cells ``HB1xp67`` to
``HB4xp67`` along with the weak cells. Hold repair at the clock tree and in the routing stage may now take them
(commit ``c7e48fd``)::

                                      buffers only        delay cells allowed
    clock tree: hold buffers          3,790               1,463
    clock tree: utilization, setup    52.2%, +10.1 ps     51.6%, +5.4 ps
    first global route                331,594 um, 2:07    305,586 um, 0:37
      setup, hold SS / FF             -41.0, -32.0 / -23.9 -43.7, -35.3 / -15.5 ps
    repairs at its parasitics         120 slew, ~680 hold 56 slew, 255 hold
    second global route (new session) 365,219 um, 298 ovf 307,697 um, 0 overflow, 41 s
      setup, hold SS / FF             -786.3, -42.7 / -47.9 -45.4, +5.0 / -2.8 ps

Setup is left to the ECO stage, as before.

Detailed route, ECO, final stage and sign-off (commit ``c7e48fd``)
-------------------------------------------------------------------

::

    [INFO DRT-0199]   Number of violations = 8427.  1269.  877.  42.  0.
    [INFO DRT-0267] cpu time = 04:44:27, elapsed time = 00:40:26 (8 threads)
    unrouted nets 0
    utilization 51.8% (11441 of 22082 um2); cells 27,365, SLVT 18.9%

The whole routing stage, its clock tree included, took 56 minutes. The ECO on the flow's extraction::

    before the ECO: setup -43.11 ps (TNS -925.42), hold +3.24 ps SS, -4.15 ps FF
    ECO: 177 cells to SLVT, 5 to a slower flavour, none moved
    after the ECO:  setup +5.35 ps, hold +6.42 ps SS, +0.21 ps FF

The final stage and the three views (one corner a session) took 7 minutes. ``signoff run
signoff/search_partition.toml -j 6 --record`` on that final database (25 minutes)::

    OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 2 pins over; worst input115/A 0.3271 ns (at most 0.32), hold8988/Y 0.3204 ns
    OPEN  slack        34 of 36 items passed
          fail hold/func/FF: -0.000994 ns, fill_data[179] to u_fill_port/write_data[179]$_DFF_P_/D;
          1 of 8753 endpoints miss
    FAIL  clocks       10 of 11 items passed
          fail pending/*: nothing fails under the pending row search_partition:clocks: remove the row
    SIGNOFF FAIL search_partition (not signed off): 26 passed; failed: clocks; open: slack, electrical

Every other check passed, DRC, LVS, IR, gate-level simulation and equivalence among them. Clock slew now passes:
the 82.3 ps of ``runs/search_partition_route3.rst`` came from the three far row-aligner registers, which now hang
on their own copy of the leaf buffer. Hold went from -9.6 ps on 41 endpoints to -1.0 ps on one, and the four slew
misses to two pins of one net. The mutants check passed with the two known survivors of ``doc/plan.rst`` (the
order of the two references' groups).

Both slew misses are on the net from ``hold8988``, a delay cell (HB4xp67) that hold repair put 42 um in from the
``fill_data[196]`` port, to the input buffer ``input115`` beside its register 60 um further west: the weak cell
drives the rest of the net. The hold miss is a plain input path, port to an LVT input buffer to the register,
which the ECO left alone because the flow's extraction gave it more than its 5 ps hold margin.

.. image:: search_partition_route4.png
   :width: 600

*The final partition of this run, cells coloured by unit (``scripts/flow_picture.py``).*

Second run: slew after hold, a 12 ps ECO hold margin and the RTL change (commit ``e40c08c``)
--------------------------------------------------------------------------------------------

Three changes answered the first run's misses: the routing stage repairs slew once more after hold repair; the
ECO's hold margin is 12 ps in place of 5; and the search sequencer's window check starts at the first reset (the
RTL change of ``doc/plan.rst``, for the top's gate-level simulation of ``runs/armyworm_me_route2.rst``). The RTL
change drives no logic, but synthesis mapped the partition differently: 24,427 cells against 24,457. The run went
from synthesis to sign-off in a separate checkout of the same commits, 8 threads (1 hour 10 minutes to the
views)::

    route_repair: slew 54 buffers in 28 nets; hold 195 cells
    second global route (new session): 305,146 um, 0 overflow, 37 s; setup -45.48 ps, hold -4.76 ps SS, +3.54 ps FF
    [INFO DRT-0199]   Number of violations = 7722.  1287.  865.  20.  0.   (37 minutes)
    utilization 51.8% (11433 of 22082 um2); cells 27,299, SLVT 19.0%
    ECO before: setup -55.49 ps, hold -5.98 ps SS, +2.04 ps FF
    ECO: 404 cells to SLVT, 1 to a slower flavour, none moved
    ECO after:  setup +1.06 ps, hold +7.84 ps SS, +3.44 ps FF

``signoff run signoff/search_partition.toml -j 6 --record``, with the partition's pending rows taken off::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 26 pins over; worst u_row_aligner/_3876_/A1 0.3509 ns (at most 0.32)
          fail slew/func/TT: 33 pins over; fail slew/func/FF: 40 pins over (the same in shift mode)
    ERROR drc          2 of 3 items passed: klayout exited with 1: SIGTERM
    SIGNOFF FAIL search_partition (not signed off): 27 passed; failed: drc, electrical

Hold and setup are now met at every corner in both modes (setup +1.1 ps, hold +3.4 ps; IR 0.26%, utilization
51.8%, clock slew 28.6 ps, ``runs/signoff.csv``), and every other check passed but DRC, which ended in an error
(``klayout exited with 1: SIGTERM``): its klayout was stopped along with the top's DRC windows
(``runs/armyworm_me_route2.rst``), so the DRC of this layout was not judged.
The slew misses are the loads of ``u_row_aligner/_1358_``, a select net of 104 loads that the new synthesis gives
an ``INVx5`` (the first run's netlist had a 120-load net there from an ``AND2x4``, which stayed under the limit).
On a fresh global route of the repaired database that net reads 294.8 ps at SS, where sign-off's extraction reads
350.9 ps; the repairs, with a 10% margin (288 ps) on the first global route's wires, left it, and the ECO has no
faster flavour for an SLVT driver. The routing stage now
repairs slew with a 20% margin (commit ``f3ae806``); its run was in progress when this landed.

Third run: slew with a 20% margin (commit ``f3ae806``), signed off
------------------------------------------------------------------

The same flow with the routing stage's slew repairs at a 20% margin, from the clock-tree database of the second run
(same synthesis), in the project's build folder, 8 threads (55 minutes from the clock tree to the views)::

    route_repair: slew 92 buffers in 45 nets at placement parasitics, 116 in 60 nets at the global route's;
                  hold 103 cells; no slew repair needed after hold
    second global route (new session): 0 overflow, 49 s; setup -63.08 ps
    [INFO DRT-0199]   Number of violations = 8075.  1160.  771.  38.  3.  0.
    utilization 51.8% (11439 of 22082 um2); cells 27,339, SLVT 19.1%
    ECO before: setup -43.85 ps, hold -1.50 ps SS, -3.20 ps FF
    ECO: 343 cells to SLVT, 2 to a slower flavour, none moved
    ECO after:  setup +0.40 ps, hold +7.73 ps SS, +0.23 ps FF

``signoff run signoff/search_partition.toml -j 10 --record`` (16 minutes), with no pending row for the partition::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    ...
    SIGNOFF PASS search_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Figures of the run (``runs/signoff.csv``): setup +0.4 ps and hold +0.2 ps, both the worst over every corner and
both modes; IR 0.26% on VDD and VSS; clock slew 23.0 ps; clock skew 120.8 ps; 256,277 um of wire; 0 router and 0 DRC
violations; 78.40 mW at the virus workload. The margins are thin: hold inside a block can read a few ps worse in
flat timing of the whole chip than alone, and the project's flat timing has not been run on this partition.
The mutants check passed with the two known survivors of ``doc/plan.rst``.
