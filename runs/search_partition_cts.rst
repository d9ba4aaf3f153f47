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
SRAM inputs, and 1,264 endpoints were short.

A session that loads SS alone picks another reference register for the port
budgets than the two-corner session does. With the first repair to 0 ps, SS
alone read -3.6 ps on the same ``test_mode`` gating checks, so setup is now
repaired with 10 ps of margin. The repaired tree has 744 tree buffers, 40
setup buffers and 4,157 hold buffers (2.7% of area). The table gives the
figures of the two-corner session. Read again with one corner loaded, as
sign-off does, setup at SS is +9.4 ps, and hold is +17.9 ps at SS, +13.2 ps at
TT and +7.1 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (ideal clock)
     - Tree, before repair
     - Tree, repaired
   * - Setup WNS at SS
     - +1.1 ps
     - -104.4 ps
     - +10.4 ps
   * - Setup TNS at SS
     - 0
     - -3,468 ps
     - 0
   * - Hold WNS at SS
     -
     - -63.9 ps
     - +12.7 ps
   * - Hold WNS at FF
     -
     - -64.7 ps
     - +7.2 ps
   * - Cells (taps aside)
     - 24,773
     -
     - 29,716
   * - Utilization
     - 50.2%
     -
     - 52.3%

Abstract
--------

``make partition-abstract`` now takes ``cts.odb`` and times it with
propagated clocks. The models therefore carry the partition's own insertion
delay. Setup at ``src_valid`` falls by 94 ps, its hold requirement rises by
194 ps, and clock-to-output rises by about 215 ps. The top's tree has to allow
for that latency at the partition's clock pin. Clock-to-output is read from the tables at the 4 fF
load of the constraints.

.. list-table::
   :header-rows: 1

   * - SS model (ps)
     - From placement
     - From the tree
   * - ``src_valid`` setup
     - 245.0
     - 150.8
   * - ``src_valid`` hold
     - -116.8
     - 77.0
   * - Clock-to-output, ``src_ready``
     - 329.3
     - 544.8
   * - Clock-to-output, ``res_valid``
     - 194.3
     - 409.9
   * - Clock-to-output, fastest port
     - 116.5
     - 316.1

Not run or open
---------------

Nothing here was routed or extracted, and sign-off was not run on the tree.
The FF Liberty files of the kit come from a later release than the SS ones
and describe the arcs of some XOR, XNOR and half-adder cells differently.
OpenSTA reports them (STA-1111) whenever both corners are loaded, and the
two-corner repair may time those arcs wrongly at FF. The floorplan and scan shift checks were not run again on
``cts.odb``. Whether the registers on port paths stay within the sign-off
limit on their spread around the mean arrival has to be judged once routed,
as the spread is now 66 ps at SS.
