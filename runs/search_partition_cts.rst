Partition clock tree
====================

``make partition-cts`` builds the clock tree on the placed ``search_partition``
and repairs setup and hold with the tree in place. Both SS and FF are loaded in
the one session, so that hold is repaired at the corner where it is shortest.
Timing uses placement parasitics, with clock wires estimated on M5, and the
SRAM views are typical only, so every figure here is an estimate.

The tree is built from BUFx12 and BUFx12f buffers under a BUFx16f root, all
LVT. Once it is built, the session reads both constraint files again with
``clock_tree_built`` set, so the port budgets count from the mean register
arrival of the real tree (271 ps at SS, 161 ps at FF).

SRAM clocks
-----------

The SRAM clock pins are taken off the clock net before the tree is built,
since the tree builder would otherwise give them a macro tree of their own.
In the first run they were then hung on the nearest leaf of the register
tree. That was far too late, because the leaves stand among the registers
while the SRAM clock pins are on their left edges, up to 97 um from the
nearest leaf buffer::

     496.76 source latency g_buffer[1].g_bank[0].u_window/u_ram/clk ^
    -238.91 target latency u_row_aligner/bank_data[4]$_DFF_P_/CLK ^
     282.85 setup skew

The SRAMs now get a branch of their own: a BUFx16f at the center of the nine
SRAM clock pins and a BUFx12 at each pin. We tried the trunk on the root
output of the register tree and on its input. On the output the SRAMs were
clocked about 40 ps after the registers and hold repair added 4,664 buffers.
On the input they are about 18 ps after the registers at SS and 20 ps at FF,
and hold repair added 4,158 buffers, so the input is kept.

.. list-table::
   :header-rows: 1

   * - Clock arrival (ps)
     - SS
     - FF
   * - Registers, spread
     - 244 to 310
     - 145 to 194
   * - Registers, mean
     - 271
     - 161
   * - SRAMs
     - 285 to 292
     - 177 to 183
   * - Clock gates
     - about 115
     - about 70

Largest clock slew at a register clock pin is 41 ps at TT and 46 ps at SS,
and 22 ps at the SRAMs (TT).

Repair
------

With the tree in place and before repair, setup missed by 104 ps. All the
worst paths run from ``test_mode`` into the SE pins of the clock gates. The
input budget counts from the mean register arrival, while the gates are
clocked about 155 ps earlier. Setup repair rebuffered that net. Sign-off holds
``test_mode`` by case analysis, so these gating checks exist only in the flow.
Hold missed by 64 ps at SS and 65 ps at FF before repair, the worst at the
SRAM inputs, and 1,265 endpoints were short.

A session that loads SS alone picks another reference register for the port
budgets than the two-corner session does. With the first repair to 0 ps, SS
alone read -3.6 ps on the same ``test_mode`` gating checks, so setup is now
repaired with 10 ps of margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (ideal clock)
     - Tree, before repair
     - Tree, repaired
   * - Setup WNS at SS
     - +1.1 ps
     - -104.4 ps
     - SETUP
   * - Setup TNS at SS
     - 0
     - -3,468 ps
     - 0
   * - Hold WNS at SS
     -
     - -63.9 ps
     - HOLDSS
   * - Hold WNS at FF
     -
     - -64.7 ps
     - HOLDFF
   * - Cells (taps aside)
     - 24,773
     -
     - CELLS
   * - Utilization
     - 50.2%
     -
     - UTIL

Abstract
--------

``make partition-abstract`` now takes ``cts.odb`` and times it with
propagated clocks. The models therefore carry the partition's own insertion
delay, so input setup falls and clock-to-output rises by about the mean
register arrival. The top's tree has to allow for that latency at the
partition's clock pin. Clock-to-output is read from the tables at the 4 fF
load of the constraints.

.. list-table::
   :header-rows: 1

   * - SS model (ps)
     - From placement
     - From the tree
   * - ``src_valid`` setup
     - 245.0
     - SRCSETUP
   * - ``src_valid`` hold
     - -116.8
     - SRCHOLD
   * - Clock-to-output, ``src_ready``
     - 329.3
     - C2QREADY
   * - Clock-to-output, ``res_valid``
     - 194.3
     - C2QVALID
   * - Clock-to-output, fastest port
     - 116.5
     - C2QMIN

Not run or open
---------------

Nothing here was routed or extracted, and sign-off was not run on the tree.
The FF Liberty files of the kit come from a later release than the SS ones
and lack some XOR, XNOR and half-adder arcs, which OpenSTA reports
(STA-1111) whenever both corners are loaded. Hold at TT was read only once,
on the first repaired tree (+13 ps). The floorplan and scan shift checks
were not run again on ``cts.odb``. Whether the register spread at the ports
stays within the sign-off limit has to be judged once routed.
