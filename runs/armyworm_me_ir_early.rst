Early static IR drop of the top grid
====================================

The top's grid was solved at the virus load before any routing, on the placed top of the same floorplan, with the
partitions as their abstract from the partition's placed database. Each partition draws 44 mW at 0.63 V, the
plan's 29 mW in its SRAMs (eight 256x64 at 3 mW and one 64x256 at 5 mW) and the upper end of its 10 to 15 mW of
logic. The top's own cells share 10 mW by area, about what 26,557 cells draw at the partition's logic density.
That is 362 mW in all, 575 mA. The bumps feed the grid only at the points of ``flow/armyworm_me/bumps.toml``, each
a square of the strap's width, as sign-off places them, and the sheet and cut resistances are those that sign-off
takes for ASAP7. The top's budget is 2.0% at the virus power, 12.6 mV at 0.63 V.

Two partition views
-------------------

The solver feeds an instance at the centre of each of its supply pin shapes. The abstract's M6 straps run the
partition's full width, so with the abstract as written the whole 70 mA of a partition enters along one column in
its middle, on 21 straps of each net. There the nearest top M7 strap of one of the nets is 5 um away, and that
column's M6 and its few V6 cuts carry all the current::

    M6,98.2880,100.3770,M6,104.1660,100.3770,2.189e-03
    M6,98.2880,100.3770,M7,98.2880,100.0750,2.076e-03

In the partition the same current is drawn along the straps' whole length. The spread view splits each M6 strap of
the abstract into 5.4 um pieces for the solver alone, which spreads the current the same way. Neither view counts
the partition's own drop from its M6 pins, which is its own 0.4%.

.. list-table::
   :header-rows: 1

   * - Worst drop
     - Abstract as written
     - Spread view
   * - VDD, at a partition
     - 20.22 mV, 3.21% (partition 0)
     - 2.64 mV, 0.42% (partition 5)
   * - VSS, at a partition
     - 21.23 mV, 3.37% (partition 7)
     - 2.86 mV, 0.45% (partition 0)
   * - VDD, at a top cell
     - 7.66 mV, 1.22%
     - 3.30 mV, 0.52% (a fill stage register in the spine)
   * - VSS, at a top cell
     - 9.11 mV, 1.45%
     - 3.50 mV, 0.56% (a source stage register in the spine)

With the current spread as the partitions draw it, the top grid drops 0.56% at worst, well within its 2.0%. The
worst cells stand in the spine, which has only one narrow strap pair, and the bumps' one-sided feed at the inner
corner does not show. With the abstract as written, the same grid reads 3.37%, all of it in the partitions' own M6
between the feed column and the nearest strap. Sign-off's drop check uses the same solver on the same abstract, so
it will read the larger figure unless the partition's abstract gives its M6 supply pins as short pieces. That is
a change to the partition's abstract.

.. list-table::
   :header-rows: 1

   * - Spread view
     - Abstract as written
   * - .. image:: armyworm_me_ir_vdd.png
     - .. image:: armyworm_me_ir_vdd_abstract.png

The maps colour each instance by its drop against the 12.6 mV budget, blue at none, red at the budget and dark red
above it. The VSS map of the spread view is ``armyworm_me_ir_vss.png``.

The run takes about 4.5 minutes a net. Not covered: the partitions' real current maps (hot spots beside the SAD
array and the SRAM banks), the clock tree and repair buffers, decap, and current density, which the kit does not
limit.
