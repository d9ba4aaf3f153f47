Early static IR drop of the top grid
====================================

The top's grid was solved at the virus load before any routing, on the placed top, with the partitions as their
latest abstract (201.15 x 113.13 um) from the partition's placed database. Each partition draws 44 mW at 0.63 V,
the plan's 29 mW in its SRAMs (eight 256x64 at 3 mW and one 64x256 at 5 mW) and the upper end of its 10 to 15 mW
of logic. The top's own cells share 10 mW by area, about what 26,557 cells draw at the partition's logic density.
That is 362 mW in all, 575 mA. The bumps feed the grid only at the points of ``flow/armyworm_me/bumps.toml``, each
a square of the strap's width, as sign-off places them, and the sheet and cut resistances are those that sign-off
takes for ASAP7. The top's budget is 2.0% at the virus power, 12.6 mV at 0.63 V.

Two partition views
-------------------

The solver feeds an instance at the centre of each of its supply pin shapes. The abstract's M6 straps run the
partition's full width, so with the abstract as written the whole 70 mA of a partition enters along one column in
its middle. There the nearest top M7 strap of one of the nets is about 5 um away, and that column's M6 and its few
V6 cuts carry all the current. From the current file of the first run (first abstract, partition 0)::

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
     - 20.83 mV, 3.31% (partition 5)
     - 2.39 mV, 0.38% (partition 0)
   * - VSS, at a partition
     - 20.61 mV, 3.27% (partition 4)
     - 2.49 mV, 0.39% (partition 0)
   * - VDD, at a top cell
     - 7.23 mV, 1.15%
     - 3.09 mV, 0.49% (an end cap beside the spine)
   * - VSS, at a top cell
     - 7.71 mV, 1.22%
     - 3.11 mV, 0.49% (a source stage register in the spine)

The first abstract (208.332 x 117.18 um) gave 0.56% in the spread view and 3.37% as written. With the current
spread as the partitions draw it, the top grid drops 0.49% at worst, well within its 2.0%. The worst cells stand in
the spine, which has only one narrow strap pair, and the one-sided feed at the inner corner does not show. With the
abstract as written, the same grid reads 3.31%, nearly all of it in the partitions' own M6 between the feed column
and the nearest strap. Sign-off's drop check uses the same solver on the same abstract, so it will read the larger
figure unless the partition's abstract gives its M6 supply pins as short pieces. That is a change to the
partition's abstract.

.. list-table::
   :header-rows: 1

   * - Spread view
     - Abstract as written
   * - .. image:: armyworm_me_ir_vdd.png
     - .. image:: armyworm_me_ir_vdd_abstract.png

The maps colour each instance by its drop against the 12.6 mV budget, blue at none, red at the budget and dark red
above it. The VSS map of the spread view is ``armyworm_me_ir_vss.png``.

The run takes about four minutes a net. Not covered: the partitions' real current maps (hot spots beside the SAD
array and the SRAM banks), the clock tree and repair buffers, decap, and current density, which the kit does not
limit.

Placement of the source pin stage
---------------------------------

``make top-ir-early`` ran again on the placement of commit ``d9a40a9``, with the same partition load::

    Early static IR drop, spread partition view, 362.0 mW at 0.63 V
    VDD worst partition   2.39 mV  0.38% at g_partition\[0\].u_partition
    VDD worst cell        3.13 mV  0.50% at u_dispatcher/g_row\[0\].u_source_stage/stage_data\[67\]$_DFF_P_
    VSS worst partition   2.49 mV  0.40% at g_partition\[0\].u_partition
    VSS worst cell        3.80 mV  0.60% at u_dispatcher/pin_samples\[17\]$_DFF_P_

The worst cells are now the source stage and pin stage registers at the south end of the spine. The drop stays
well under the top's 2.0%. The partitions' own drop was not run.
