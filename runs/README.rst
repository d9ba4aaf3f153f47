Runs
====

Each row is a run that decided something, with its record beside this file. Timing is setup and hold slack at SS
from the flow's own timer, before sign-off. Runs of the top use the partition's abstract from its placed database,
so their figures are estimates.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``armyworm_me_floorplan``
     - top
     - floorplan and grid
     -
     -
     -
     -
     - not run
     - die 440.664 x 747.080 um, L 246,908 um2; top cells 3,718 um2
   * - ``armyworm_me_place``
     - top
     - placement, ideal clocks
     - -28 ps
     - -159 ps
     - +5.4 ps
     -
     - not run
     - 30,454 top cells, 4,551 um2 with buffers
   * - ``armyworm_me_groute``
     - top
     - global route (CUGR)
     - -5,318 ps (detours)
     - -442,338 ps
     - +6.3 ps
     - 119,662
     - not run
     - as placed
   * - ``armyworm_me_ir_early``
     - top
     - early static IR on the placement
     -
     -
     -
     -
     - not run
     - 0.56% worst drop (spread view), 3.37% (abstract as written)
