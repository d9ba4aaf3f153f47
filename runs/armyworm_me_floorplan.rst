Top floorplan and power grid
============================

The top floorplan was built from the partition's abstract as written from its placed database
(``write_abstract_lef`` and ``write_timing_model`` at SS). The partition's outline moved while this work ran, from
208.332 x 117.18 um to 201.15 x 113.13 um, against the first estimate of 198 x 110 um, so every figure here is an
estimate until the partition is frozen. The scripts read the size from the abstract and derive the rest.

Outline
-------

The notch is the northeast quarter of the bounding box, so the west column, the spine and the east column must fit
into ``W = 2 (partition width + 12)`` with the west column on the west edge. Both the spine and the east margin are
then exactly 12 um. The height takes six slots, five 4 um gaps and two 12 um margins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate (198 x 110)
     - First abstract (208.332 x 117.18)
     - Latest abstract (201.15 x 113.13)
   * - Die, W x H
     - 420 x 704 um
     - 440.664 x 747.080 um
     - 426.300 x 722.780 um
   * - Inner corner
     - (210, 352)
     - (220.332, 373.540)
     - (213.150, 361.390)
   * - Row area left for the top
     -
     - 46,042 um2
     - 43,665 um2
   * - Top cells after synthesis
     - 16,000 planned
     - 26,557 (7,658 flops), 3,718 um2
     - the same
   * - Threshold mix of the top's cells
     - SLVT at most 28%
     - LVT 30.6%, RVT 44.2%, SLVT 25.2%
     - the same

``place_macro`` snapped the partitions onto the M4 pin tracks, so with the latest abstract slot 1 starts at
129.168 um and slot 4 at 480.528 um rather than at the nominal 129.130 and 480.520. The top has 66% more cells than
the 16,000 of the plan, still less than a tenth of its row area.

Notch edge rows
---------------

With the first abstract and 6 um gaps, H/2 fell exactly on a row boundary. The rows below the notch then had their
top rail on the notch's south edge, and ``pdngen`` dropped that rail's vias into the notch obstruction::

    [WARNING PSM-0038] Unconnected shape on net VDD at (224.532um, 378.531um) - (224.640um, 378.549um), layer: M1.
    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_1400_8945/VDD at location (224.586um, 378.540um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The floorplan now cuts back to the notch's west edge every row that reaches into the notch or ends on its south
edge. The grid then passes the solver's connectivity check on both nets.

Grid and bumps
--------------

M7 straps of 0.544 um stand in VDD and VSS pairs every 10.8 um over both columns, through the 30 um port bands,
with the last pair 1.5 um inside each port edge. The spine has one 0.16 um pair. M8 and M9 straps are 2 um wide,
6 um apart per net. The 50 um bump checkerboard is centred on the inner corner and keeps 84 bumps, 42 per net, whose
16 um pads lie wholly over the L. ``scripts/top_bumps.tcl`` turned them into 784 VDD and 760 VSS feed points on the
M9 straps of the latest grid, in ``flow/armyworm_me/bumps.toml``. The file follows the die, so it is written again
whenever the partition's outline moves.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Solver connectivity, VDD and VSS
     - PSM-0069 on VDD
     - all shapes connected
   * - Vias dropped by pdngen (PDN-0195)
     - 31 (a stand-in netlist with rows on the die edge)
     - 0

Not checked here: DRC of the grid's via arrays (the deck was not run), and the grid against the partition's final
abstract, which does not exist yet.
