Partition routing
=================

``route.tcl`` reads the clock-tree database with SS and FF loaded, routes signals on M2 to M6 and the clock on M4 to
M6, repairs at global-route parasitics, checks antennas and routes in detail. ``final.tcl`` then fills, streams the
GDS with KLayout from the DEF and extracts with OpenRCX. The first full run of ``make partition-route`` (commit
``4bce1b9`` less its last fixes) was stopped after 60 minutes, in the third pass of detailed routing, so no routed
database, GDS or extracted figure exists yet.

Global route and repair
-----------------------

With the stock adjustment of 0.25 on every layer the global route had no overflow, but the first detailed pass took
20 minutes and left 12,078 violations, most on M2 and M3. The adjustments are now 0.5 on M2, 0.4 on M3, 0.3 on M4
and 0.25 on M5 and M6. The global route still has no overflow (26.2% of the capacity used, 332,315 um of wire), and
the first detailed pass left 9,305 violations in 16 minutes.

Repair at global-route parasitics, both corners loaded:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS at SS
     - -43.5 ps
     - +8.4 ps, TNS 0
   * - Hold WNS at SS
     - -8.8 ps
     - +17.7 ps
   * - Hold WNS at FF
     - -12.2 ps
     - +9.9 ps

Repair added 50 buffers for slew and capacitance, 27 for setup and 244 for hold, and resized 123 cells. The first
version legalized the new buffers with every cell free. Detailed placement and the incremental global route then
moved neighbours and put their nets on other layers, one ``fill_data`` port net went from 44 ps of wire delay to
13 ps, and FF hold fell to about -11 ps. A second repair round gave -10.2 ps. The untouched cells are now held
FIRM while the new ones are legalized, which keeps the repaired figures.

The ASAP7 technology LEF has no antenna rules and the kit has no diode cell, so ``check_antennas`` found nothing
and repair never ran.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations
   * - 1
     - 16:04
     - 9,337
   * - 2
     - 22:37
     - 1,665
   * - 3, at 40% when stopped
     -
     - 1,434

Each pass used 2 to 2.8 CPU-hours and 13 to 15 GB. After the second pass the violations were 615 end-of-line
keep-outs (387 on M2, 143 on M4), 363 metal spacings (308 on M3), 360 rechecks, 128 shorts, 127 end-of-line and 72
cut spacings (46 on V3). They cluster on M2 under the doubled M5 straps, whose 2.7 um pitch over most of the core
makes about 15,500 via stacks from M2 to M5. The whole stage needs about 90 minutes on 8 threads. Thinning the M5
straps in ``pdn.tcl`` would shorten it, and was not tried.

The abstract
------------

The Liberty models written before this run still had the clock port's BUFx4 driving cell in every arc:
``set_drive 0`` does not remove a driving cell in OpenSTA, and the model was the same with and without it.
``abstract.tcl`` now keeps ``clk`` out of ``set_driving_cell`` while it reads the SDC, which takes 22 to 24 ps off
every arc at SS (251.6 ps to 230.3 ps on the clock path, for example). Written from the clock-tree database, one
corner a session:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +10.4 ps
     - +18.3 ps
   * - TT
     - +104.0 ps
     - +14.3 ps
   * - FF
     - +150.5 ps
     - +9.8 ps

Not run
-------

The kit has one extraction rules file for every corner, so ``final.SS.spef`` and ``final.FF.spef`` will hold the
same extraction and no TT file is written. ``final.tcl`` ran only as a trial on the clock-tree database (fill,
DEF, netlist and GDS worked; extraction needs a routed database). The partition's sign-off run, its IR run and the
routed layout picture wait for the routed database.

Second run, to GDS
------------------

``make partition-route`` ran again from the clock-tree database with the scripts of commit ``4bce1b9`` and
finished detailed routing with no violation after 62 minutes on 8 threads. ``make partition-final`` then filled,
streamed ``final.gds`` and extracted, and ``make partition-abstract`` wrote the views from the final database::

    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 0 net violations.
    unrouted nets 0
    utilization 52.5% (11592 of 22082 um2)
    cells 30144

.. list-table::
   :header-rows: 1

   * - Figure, extracted parasitics
     - SS
     - TT
     - FF
   * - Setup WNS, one corner a session (abstract)
     - -5.4 ps
     - +107.2 ps
     - +154.1 ps
   * - Hold WNS, one corner a session (abstract)
     - +16.5 ps
     - +9.1 ps
     - +2.8 ps
   * - Setup / hold, SS and FF in one session (``final.tcl``)
     - -11.7 ps (TNS -39.8 ps) / +13.0 ps
     -
     - +153.2 ps / +1.3 ps

Wire length is 281,040 um (M2 47,759, M3 77,625, M4 69,603, M5 39,995, M6 46,055). Cells are 21.5% LVT, 61.1%
RVT and 17.5% SLVT. Setup misses by 5.4 ps at SS after extraction, against +8.4 ps at global route, and 57 pins
exceed the 320 ps slew limit at SS, the worst by 50 ps in the sequencer. Both need an ECO on the routed database,
which has not been written. The SRAMs have a typical Liberty view only, so every figure on their paths is an
estimate. ``signoff run`` on the partition was started on this database but its result had not landed.

.. image:: search_partition_route.png
   :width: 400
