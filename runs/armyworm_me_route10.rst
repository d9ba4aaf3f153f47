The top with the take on a clk register and the spine stages held whole (build under way)
=========================================================================================

The top was built again from synthesis on the RTL of ``4657fd1`` (the take decided on ``set_offered``, a ``clk``
register of ``PENDING`` and the register domain's reset, and the set copied one edge later) and the placement of
the commit that adds this record. The partition was not built again: its flow inputs did not change. This record
gives the stages that had ended when it was written; the route, the ECO round, sign-off and the project's own
checks of this layout had not.

What the layout of 5b042d3 showed
---------------------------------

Its sign-off (``runs/armyworm_me_route9.rst``) read setup -122.3 ps at SS on ``src_valid`` into
``u_dispatcher/pin_ready`` and -111.4 ps on ``g_north[4]``'s fill-stage valid into ``g_north[5]``'s payload clock
gate. The database of that build, read cell by cell:

- The gate that ends the ``pin_ready`` path, which ANDs the port's transfer logic with the queue's ``core_room``
  and ``start_open``, stood at y 150.9 um beside those two registers (y 158.2 and 184.1 um), while ``src_valid``
  and ``pin_ready`` sit in the south margin at y 0 to 1 um. The input path ran 150 um up the spine and back
  through two wire repeaters. The two registers have no other load.
- The payload gate of ``g_north[5]``'s fill stage, at y 657.2 um, drives 268 registers. Three of them, the stage's
  ``stage_target``, stood at y 328 um, since they drive no partition pin and placement held only the stage
  registers that do. The tree builder reached them through six repeaters; the padding then put 11 stages in front
  of the other 257 and 6 in front of 8 more, to match them, and the gate itself kept its clock about 500 ps before
  the register that drives its enable.

Both are placement faults, so the fixes are in ``flow/armyworm_me/place.tcl``: the pin stage now also holds
``core_room`` and ``start_open`` in the south margin, and each spine stage register that drives and samples no
partition pin is held at the middle row of its own stage's other registers (96 such registers in this build).

Placement and clock tree
------------------------

``place.log``: 110 pin stage registers held in the south margin (108 before), 2,476 stage registers at their
partition pins and 96 at their stage's middle row. Setup at SS on placement's estimate with ideal clocks is
-49.1 ps (-47.8 ps in the build of 5b042d3), now inside the fetch unit's address registers
(``u_fetch/row_address[23]``); ``pin_ready`` has +99.9 ps, where it was the worst endpoint at -47.8 ps.

``cts.log``, against the same stage of the build of 5b042d3:

.. list-table::
   :header-rows: 1

   * - After the clock tree's repairs
     - this build
     - 5b042d3
   * - setup at SS
     - +8.3 ps
     - -112.7 ps
   * - hold at SS
     - +12.0 ps
     - -125.4 ps
   * - hold at FF
     - -12.8 ps (3 endpoints, -17.0 ps in all)
     - -86.4 ps
   * - padding stages in the register trees
     - 353
     - 707
   * - hold repair cells
     - 2,003
     - 3,008
   * - clk skew through the hierarchy at SS, nominal, on placement's wires
     - 72.9 ps
     - 87.5 ps

The rows' register trees needed 15, 10, 2, 19 and 16 padding stages in their first pass, where the build of
5b042d3 needed 75, 12, 23, 122 and 76. With setup met at SS on the clock tree stage's timer, no path misses there,
the spine's clock-gate enables and the source port's inputs among them. The clock tree script was not changed.

First global route
------------------

``route_repair.log``, against the same stage of the build of 5b042d3:

.. list-table::
   :header-rows: 1

   * - At the first global route
     - this build
     - 5b042d3
   * - setup at SS before its repairs
     - -137.5 ps (TNS -2,541.9 ps)
     - -118.3 ps (TNS -9,049.3 ps)
   * - after its repairs: setup at SS, hold at SS, hold at FF
     - +3.8 ps, +19.7 ps, -19.3 ps (TNS -61.3 ps)
     - -103.4 ps, -126.9 ps, -89.9 ps
   * - clk registers' spread at SS
     - 73.1 ps (658.0 to 731.1 ps)
     - not read

The worst path before the repairs was not read; the repairs took it to +3.8 ps.

The top's scan shift check
--------------------------

The check's chain 33 miss on the final top of 5b042d3 was read: the kit's cell models switch a flop's output in
the time step of its clock edge and the tree's buffers have no delay, so a flop whose clock passes more buffers than
its predecessor's can take the predecessor's new bit. The check's compile and simulation were run by hand on that
build's netlists and chain lengths with a copy of the sequential models whose flop and latch outputs have 10 ps:
``SCAN SHIFT PASS: 35 chains, 65662 bits checked`` (34 bits wrong on chain 33 without it). The check now makes that
copy itself and fails if any of the 23 outputs is not delayed (seen failing on a copy of the models with 15 of them
changed: ``SCAN SHIFT FAIL: 8 flop and latch outputs delayed in the cell models, 23 expected``). The planted fault of
two swapped top chains was not run again with the new models.

Not yet run
-----------

The second global route, the detailed route, the ECO round, the final
stage, sign-off, flat timing, the skew through the hierarchy, the scan shift and the instance IR. The table of
allowed offsets between ``clk`` and ``axil_clk`` in *Armyworm-ME integration notes* is to be measured on this
layout's sign-off.

.. figure:: armyworm_me_route10_placed.png

   The placed top of this build (``scripts/top_picture.py placement`` on ``placed.odb``).
