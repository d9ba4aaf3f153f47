Partition placement
===================

These runs took ``search_partition`` from synthesis through the floorplan,
grid, scan stitching and placement (``make partition-place``), timed at SS
with ideal clocks and placement parasitics. The SRAM views are typical only,
so every figure here is an estimate.

First placement, CANDIDATES 8
-----------------------------

The first placement of the full RTL missed setup by 329 ps. The worst paths
ran from the SAD registers through the whole cost comparison into the
group-best registers in one cycle::

    Startpoint: u_sad_array/sad_slot$_DFF_P_
    Endpoint: u_cost_select/below_best[7]$_DFF_P_
    -329.27   slack (VIOLATED)
    tns max -146180.05

The cost stage was split so that each cost is compared with the running best
in the cycle that adds it, and the candidates are compared with each other in
the next, which keeps the loop at 11 cycles. The next placement was at -36 ps,
where the worst paths were all ``scan_en`` fanning out to every scan flop at
full speed. The flow now gives those paths eleven core cycles, since scan
enable only changes with the 10 ns shift clock; the sign-off modes hold it by
case analysis and never see that exception. Setup repair on the legal
placement was then added to ``place.tcl``.

Cell count and CANDIDATES
-------------------------

The size was set from the first synthesis of each candidate count, with the
same flow settings:

.. list-table::
   :header-rows: 1

   * - CANDIDATES
     - Cells
     - Flops
     - Cell area
   * - 8
     - 29,070
     - 4,383
     - 3,995 um2
   * - 7
     - 27,159
     - 4,169
     - 3,703 um2
   * - 6
     - 24,457
     - 3,940
     - 3,355 um2

Six comes nearest the planned 25,000 cells, so the partition is built with
CANDIDATES 6. The outline was derived again from that synthesis: 3,355 um2
times 1.35 plus 7,174 um2 of macros at 53% is 22,081 um2, a core of 199.0 x
111.0 um.

Placement at CANDIDATES 6
-------------------------

::

    [INFO RSZ-0094] Found 537 endpoints with setup violations.
          0* | ... | -235.111 |   -16396.7 | ... | u_cost_select/ref_motion[0][6]$_DFFE_PP_/D
       final | ... |    1.635 |        0.0 | ... | u_cost_select/below_best[4]$_DFF_P_/D
    worst slack max 1.14
    tns max 0.00
    utilization 50.2% (11095 of 22082 um2)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before setup repair
     - After
   * - WNS at SS
     - -235 ps
     - +1.1 ps
   * - TNS
     - -16.4 ns
     - 0
   * - Cells (taps aside)
     - 
     - 24,773
   * - SLVT share
     - 
     - 20.2%
   * - Utilization
     - 
     - 50.2%

The remaining worst paths end in the cost stage's compare and the running
best's motion registers. There is no margin left for the clock tree, so the
next work on this level is to register the running-best replace decision a
stage earlier and duplicate its high-fanout enables.

``make check-floorplan`` passes on this database: utilization 50.2%, the
window SRAMs mirrored in four columns with buffer A below buffer B, no cell
within 1 um of a macro, all 507 signal ports on the east edge on M4, no
supply shape above M6, and four chains of 985 flops that cover all 3,940 scan
flops. The scan shift simulation (``make check-scan-shift``) passes through
all four chains.

.. image:: search_partition_place.png
   :width: 600

The window SRAMs are the dark columns at the west, the source SRAM the block
at the top. Orange is the row aligner, red the SAD array, green the cost
stage, purple the sequencer, blue the fill port and cyan the source buffer.

Not run: clock tree, routing, hold repair, IR drop.
