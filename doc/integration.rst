Armyworm-ME integration notes
=============================

Armyworm-ME is handed to chip integration as one hardened L-shaped block,
426.3 x 722.8 um as now placed, whose northeast quarter is left free for the
mode-decision block. It holds eight hardened copies of ``search_partition``
and the top's own logic, routes signals up to M7, and carries power on M8 and
M9 from its own bumps. Results leave on the notch edge, right beside the
mode-decision block. Ports, registers and reset behaviour are specified in
*Armyworm-ME interface*, and the floorplan, clocking and power plan in
*Armyworm-ME specification*.

The hand-off views are built from the top's routed layout by ``make
handoff``, and the present views are those of the layout recorded in
``runs/armyworm_me_route10.rst``. Sizes and positions below are planned, and
where they differ from the views, the views are the reference.

Hand-off views
--------------

``make handoff`` builds the top through its ECO round and final stage
(``make top-final``), the top's LEF and Liberty models (``make
top-abstract``) and the partition's (``make partition-abstract``), and
copies them into ``build/handoff/`` with the final netlists of both levels and
the constraints. The parasitics, power and voltage maps are copied from the
sign-off runs of both levels, so those runs must have been made on the same
layouts, as ``make signoff`` does.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Files
     - Notes
   * - Layout
     - ``armyworm_me.gds``
     - The top with the eight partitions merged in. The SRAMs are empty
       cells.
   * - Abstract
     - ``armyworm_me.lef``
     - L outline, signal pins, supply pins on M9, obstructions on M1 to M9
   * - Timing
     - ``armyworm_me_SS.lib``, ``armyworm_me_TT.lib``,
       ``armyworm_me_FF.lib``
     - One corner per session, so that the fast view gets its own
       clock-to-output
   * - Netlist
     - ``armyworm_me.v``, ``search_partition.v``
     - Final netlists with scan, the partitions as instances
   * - Parasitics
     - ``armyworm_me_SS.spef``, ``armyworm_me_TT.spef``,
       ``armyworm_me_FF.spef``, the same for ``search_partition``
     - Extracted by sign-off, maximum RC at SS and minimum RC at FF
   * - Constraints
     - ``armyworm_me.func.sdc``, ``armyworm_me.shift.sdc``,
       ``armyworm_me.scan.sdc``
     - By mode, in ps and fF. The scan ports are in their own file.
   * - Partition views
     - ``search_partition.lef``, ``search_partition_SS.lib``,
       ``search_partition_TT.lib``, ``search_partition_FF.lib``
     - For reading the top with its hierarchy
   * - Power and IR
     - ``armyworm_me.power.tsv``, ``VDD.voltage.csv``, ``VSS.voltage.csv``
     - Power of each instance and the static voltage maps at the virus
       load, from the top's sign-off run

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 34 18 12 20

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget in, out (ps)
   * - Fetch
     - ``m_axi_*``
     - West, at slot 3
     - ``clk``
     - 380, 380
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - West, at slot 3
     - 
     - 
   * - Source pixels
     - ``src_*``
     - South
     - ``clk``
     - 300, 300
   * - Results
     - ``res_*``
     - Notch, facing east
     - ``clk``
     - 335, 335
   * - Registers
     - ``s_axil_*``, ``irq``
     - South
     - ``axil_clk``
     - 840, 840
   * - Register clock and reset
     - ``axil_clk``, ``axil_rst_n``
     - South
     - 
     - 
   * - Scan
     - ``scan_en``, ``test_mode``, ``scan_in[34:0]``, ``scan_out[34:0]``
     - South
     - 
     - 

A budget is the delay outside the block, counted from the mean clock arrival
at the block's port registers, at the slow corner. Every port is registered
right at its pins. For the result link this means that the mode-decision
block's path from our ``res_valid`` and ``res_data`` pins to its first
register, together with any offset between its clock and ours, must fit in
335 ps, and that its ``res_ready`` must reach our pin within 335 ps of the
clock edge.

The result pins sit on the notch's east-facing edge (x = 210 um), just above
the inner corner (y = 352 um), within the span of slot 3. From the inner
corner northwards they are in this order:

.. list-table::
   :header-rows: 1

   * - Position from the inner corner
     - Pin
     - Direction
   * - 1
     - ``res_valid``
     - out
   * - 2
     - ``res_ready``
     - in
   * - 3 to 98
     - ``res_data[0]`` to ``res_data[95]``
     - out

The exact pin positions and layers are those of ``armyworm_me.lef``.

Clocks
------

``clk`` (1.188 GHz) enters on the west edge and ``axil_clk`` (594 MHz) on the
south edge. ``axil_clk`` must be divided from ``clk`` outside the block, with
its rising edges on every other rising edge of ``clk``. The two clocks are
timed as related clocks and their crossings inside the block have no
synchronizers, so the chip must bring both to our pins with their rising
edges aligned. Any offset between the two pins adds directly to the skew of
the crossing paths. ``axil_clk`` may arrive early by at most the smaller of
the setup slack from ``clk`` into ``axil_clk`` and the hold slack from
``axil_clk`` into ``clk``, and late by at most the smaller of the other two.
The top's sign-off on the layout of ``runs/armyworm_me_route10.rst`` gives
these slacks at zero offset, read from its functional-mode timing at each
corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, ``clk`` to ``axil_clk``
     - Hold, ``clk`` to ``axil_clk``
     - Setup, ``axil_clk`` to ``clk``
     - Hold, ``axil_clk`` to ``clk``
     - Allowed offset of ``axil_clk``
   * - SS
     - 86.7 ps
     - 129.5 ps
     - 59.8 ps
     - 78.2 ps
     - 78.2 ps early to 59.8 ps late
   * - FF
     - 500.6 ps
     - 14.8 ps
     - 354.6 ps
     - 42.3 ps
     - 42.3 ps early to 14.8 ps late

Over both corners, ``axil_clk`` may therefore arrive at most 42.3 ps before
``clk`` and at most 14.8 ps after it. The crossing with the least setup
slack from the register domain into the core ends at
``u_dispatcher/start_open``, one of the two ``clk`` registers that take
``PENDING``.

Inside the block every ``clk`` register of both levels sees one insertion
delay, and the block's own skew is at most 100 ps. The Liberty views give the
insertion delay from each clock pin to the port registers, which the chip's
tree balances against the neighbouring blocks. In scan shift both clocks run
at 100 MHz.

Resets
------

``rst_n`` and ``axil_rst_n`` are active low and may assert at any time. Each
is released inside the block on the second edge of its own clock after the
pin rises. Hold each reset low for at least two cycles of its own clock, so
that the synchronizer samples it. Each reset clears only its own domain, as
*Armyworm-ME interface*, section Clocks and resets, describes. Two points
matter outside the block:

* The memory fabric's read port is reset with ``rst_n``. The fabric must drop
  read data still outstanding when ``rst_n`` falls.
* ``res_valid`` falls with ``rst_n``. The first result after a core reset
  belongs to the next complete frame, whose ``FRAME`` field restarts at 0.

Scan
----

The design has full scan with 35 chains, each on its own pair of
``scan_in`` and ``scan_out`` pins on the south edge. Chain 4p + k is chain k
of partition p, chains 32 and 33 hold the top's ``clk`` registers and chain
34 its ``axil_clk`` registers. Shift runs at 100 MHz with ``scan_en`` high.
``test_mode`` opens every clock gate and makes both reset synchronizers
follow their pins, so the resets are driven straight from the reset pins
during test.

ASAP7's scan flop has only an inverted output, so the data inverts at every
flop of a chain, and the pattern tool needs each chain's length. The chain
lengths and orders come with the scan run of each level. The SRAMs are not on
the chains and have no built-in self-test.

Power
-----

The block has one supply net, ``VDD``, and one ground, ``VSS``. Bumps stand on
a 50 um pitch over the L and none over the notch, with ``VDD`` and ``VSS`` in
a checkerboard. Each lands on the block's M9 straps, which are the supply pins
of the LEF. The bump grid is centred on the inner corner, so the notch edges
fall midway between bump columns and rows. From the block's origin the sites
stand at x = 38.15 + 50i um (i = 0 to 7) and y = 36.39 + 50j um (j = 0 to 13),
except over the notch, where i is 4 or more and j is 7 or more. Each holds a
16 um pad wholly over the L. A site carries ``VDD`` where i + j is even and
``VSS`` where it is odd, so the bump at (38.15, 36.39) is ``VDD``. The L holds
84 bumps, 42 of each, and ``flow/armyworm_me/bumps.toml`` lists their feed
points on the M9 straps. The mode-decision block needs bumps of its own over
the notch.

At the virus load the sign-off power check reads 650.42 mW for the whole
block, about 0.93 A at 0.7 V, on the layout of
``runs/armyworm_me_route10.rst``. Each partition takes 78.34 mW of it, the
figure of the partition's own sign-off run of the same build.

Virus activity and IR maps
--------------------------

The power virus is the top testbench's run ``test=virus``. It searches
noise-textured frames back to back, so every partition searches every cycle,
every SRAM is accessed, fetch data returns without stalls and results are
always taken. The sign-off power check runs this workload on the final
netlist with extracted parasitics, and the IR check computes the static drop
at that power.

The static drop may be 3% per rail at 1.25 times the virus power, which is
2.4% at the virus power itself. The top takes 2.0% of it, from the bumps to
the partition pins, and each partition 0.4%. The early top map, with every
partition drawing its estimated current, is in ``runs/armyworm_me_ir_early.rst``. The
final maps of both levels come with the hand-off views.

Estimates
---------

The SRAM macros are the kit's abstract views. They have one Liberty view, at
the typical corner (0.7 V, 25 C), which is used at SS and FF with a 10%
derate, and a LEF with pins and obstructions but no layout. Their power for
IR is taken as 3 mW for each ``sram_256x64`` and 5 mW for the
``sram_64x256`` at full access. Every figure that rests on them is an
estimate: the timing of paths into and out of the SRAMs, power, IR drop, and
DRC and LVS inside the SRAM outlines, which are not checked. Chip integration
must replace them with the real macros and repeat timing and IR.
