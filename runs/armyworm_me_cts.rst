Top clock tree
==============

``make top-cts`` built the top's clock tree on the placement of commit ``d9a40a9`` with one tie cell for each
constant input (``place.tcl`` now runs ``repair_tie_fanout``, after a single TIELO was seen driving 194 pins along
the spine with 2.76 ns of slew). Timing is at SS with placement parasitics and the partition's Liberty model from its
clock-tree database, so every figure here is an estimate.

Structure
---------

The partitions' clock pins are taken off the net before the stock tree builder runs, so that it builds trees for
the top's own registers and clock gates only. The partitions get a trunk that ``cts.tcl`` places itself: BUFx12f
stages at most 45 um apart from the ``clk`` pin east through slot 3 to the spine 6 um north of the inner corner,
then one branch north and one south, and a BUFx12 tap in each row that drives the row's west and east partition
pins. The taps nearer the turn are padded with BUFx2 stages (21.4 ps each) up to the farthest tap.

The register trees hang off the trunk. Their branches are padded to their latest sibling, and then the whole
``clk`` register tree is padded so that its mean arrival equals the partition pins' arrival plus the middle of the
partition model's clock insertion (251.6 to 348.9 ps). The ``axil_clk`` tree has its own trunk from its south pin
and is padded to meet ``clk`` at the crossing registers.

We tried ``set_clock_latency -300`` on the partition pins first. The tree builder ignored it. With the partitions
left on the net, the builder balanced them poorly (table below).

Results
-------

::

    partition clock pins midway 416.8 to 422.9 ps, spread 6.1 ps, early 388.8, late 451.3 ps
    partition registers through their pins, nominal 681.6 to 755.0 ps, derated 640.4 to 799.9 ps
    clk registers 5775, midway 700.7 to 749.5 ps, mean 722.6 ps, early 649.8, late 800.1 ps
    crossing registers clk 549, mean arrival 720.5 ps
    crossing registers axil_clk 526, mean arrival 716.4 ps
    worst slack max -44.97
    tns max -106.07
    worst slack min 9.44

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock builder, partitions on the net
     - ``cts.tcl``
   * - Partition clock pins
     - 339 to 392 ps
     - 416.8 to 422.9 ps
   * - ``clk`` registers
     - 691 to 770 ps
     - 700.7 to 749.5 ps
   * - ``axil_clk`` registers
     - 347 to 535 ps
     - 708.4 to 727.6 ps
   * - Skew through the hierarchy, nominal
     - about 165 ps
     - 73.6 ps
   * - Setup WNS before repair
     - -787 ps
     - -122.2 ps
   * - Hold WNS before repair
     - -778 ps
     - -95.7 ps
   * - Setup after repair
     - not run
     - -45.0 ps, TNS -106 ps
   * - Hold after repair, SS
     - not run
     - +9.4 ps

The nominal skew sets the top's registers against the partition pins plus the model's insertion range with the
5% derate taken out. It is mostly the partition's own spread of 67 ps. The setup misses left are
``u_dispatcher/port_last_column`` (-45.0 ps), ``port_last_row`` (-35.0 ps) and the ``src_valid`` input of
partition 4 (-26.1 ps). They lose the 5% derate on about 600 ps of register-tree latency that launch and capture do
not share. The tree added 1,320 cells from the builder, 37 trunk and tap buffers, 319 padding stages, and 2,827 hold
buffers.

Not done
--------

Only the slow corner is loaded (``load.tcl``), so hold at FF is not repaired: timed alone at FF it misses by
40.8 ps on 1,294 endpoints. The flat skew check through the partition netlists, routing and sign-off were not run.
The plan expects about 150 ps from ``clk`` to a partition pin; the trunk gives 417 to 423 ps, from about 526 um of
trunk to row 0 and the padding of the nearer rows.

Both corners
------------

``load.tcl`` now loads the corners named in ``FLOW_CORNERS`` (SS when unset, so the other stages are unchanged),
with the partition's model of each corner, and ``cts.tcl`` runs with SS and FF. Every arrival used for balancing
is taken at SS. Two steps were added before the final repair: ``repair_design -max_wire_length 200``, which
buffered a 290 um net into partition 4's ``src_valid``, and a useful-skew step that gives a register still missing
setup padding stages on its clock pin, bounded by the slack of the paths it launches, its hold slack and the 100 ps
skew target, and never on a port path. On the same placement as above:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS only
     - SS and FF
   * - Setup at SS
     - -45.0 ps, TNS -106 ps
     - +2.9 ps (+2.92 ps with SS alone loaded)
   * - Hold at SS
     - +9.4 ps
     - +7.8 ps
   * - Hold at FF, FF alone loaded
     - -40.8 ps on 1,292 endpoints
     - +7.3 ps
   * - Insertion at the partition pins, SS / FF
     - 416.8 to 422.9 ps / not timed
     - 416.8 to 422.9 ps / 250.8 to 267.5 ps
   * - Skew through the hierarchy, nominal, SS / FF
     - 73.6 ps / not timed
     - 73.6 ps / 82.9 ps
   * - Hold buffers
     - 2,827
     - 7,556
   * - Run time, 6 threads
     - 5.5 min
     - 11.6 min

``port_last_column`` was the last setup miss (-10.8 ps after repair). One 21.4 ps stage on its clock gave +5.7 ps.
Hold repair uses BUFx2 because the HB delay cells are barred (``*xp*``), so the FF hold margin costs about 4,700
cells. Five slew misses remain at SS, the worst -23 ps.

On the newer placement with the stage registers at their partition pins (commit ``0eb1729``), the same stage
fails. The register tree comes out 87 ps later than the target with no padding left to take out, so skew through
the hierarchy is 148.9 ps nominal, hold repair stops at the buffer limit (RSZ-0060) after 8,475 buffers, and setup
is -23.4 ps on ``u_fetch/ar_address[*]``. The spine stage registers, now spread over the full height of each row,
make the register tree deeper. Hanging them from each row's tap should give a shallower tree, and was not tried
yet.

Row trees on the newest placement
---------------------------------

On the placement of commit ``0eb1729`` the stock builder made one H-tree over the bounding box of every ``clk``
sink, which is the whole L. Its branch points fell west of the spine, and the path to the south end of the spine
ran about 360 um out and back. Arrivals spread from 387 ps at the corner to 719 ps at the pin stage, and the
padding raised every branch to its latest sibling. Taking only the stage registers off that tree left the tail at
686 ps, because the pin stage, the source queue and the fetch registers are far from the corner too. The placer had
also left some stage clock gates up to 200 um from their registers.

``cts.tcl`` now gives every ``clk`` register and clock gate outside the corner band to its nearest partition row
(1,004 pins in 5 rows), moves each clock gate to the middle of its registers (12 moved), and builds one tree for each
row under a BUFx12f feed, in the same call of the builder as the corner's tree. After the trunk is laid each feed
hangs from its row's trunk buffer. The builder's own 174 delay buffers are removed, and the corner tree and each row
tree are padded separately to the target. A feed that is still late with no padding left is moved one trunk buffer
nearer the root. A second call of the builder with ``-clk_nets`` for the rows stopped with CTS-0056 and then
CTS-0065, so the single call stays.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Previous script, newest placement
     - Row trees
   * - Setup WNS / TNS
     - -23.4 ps
     - +5.9 ps / 0
   * - Hold SS / FF
     - repair stopped at RSZ-0060
     - +10.2 ps / +2.8 ps
   * - Skew through the hierarchy, nominal
     - 148.9 ps
     - 83.8 ps (81.8 ps at FF)
   * - Partition clock pins
     -
     - 444.0 to 462.7 ps (FF 270.5 to 290.1 ps)
   * - Top ``clk`` registers
     - 87 ps late
     - 657.3 to 741.1 ps, mean 694.0 ps
   * - Tree cells
     -
     - 44 trunk, tap and feed buffers, 1,242 from the builder, 712 padding stages, 5,810 hold buffers
   * - Run time, 6 threads
     -
     - 17 min

This run was made on a copy of the placed database with the partition model then being rewritten, which gives an
insertion of 203.9 to 282.2 ps at SS, so its figures are not directly comparable with the ones above. FF hold at
+2.8 ps lies inside the repair's 10 ps margin, and skew rose from 74.2 ps to 83.8 ps during repair for a reason not
found. One hazard remains: the feed of the row at y 636 um moved up to the trunk's turn buffer and now has a 268 um
clock wire without repeaters (79 um for the row at y 50 um). No clock slew miss was reported, but that wire needs a
branch of its own with repeaters. The flat skew check, routing and sign-off were not run.
