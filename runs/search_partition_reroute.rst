Partition routed again: grid at the row ends, port band, ECO
============================================================

The first whole sign-off run of the routed partition (``runs/search_partition_signoff.rst``) left three kinds of
miss that needed the layout to change: the static drop (0.92% on VDD against 0.4%), setup after extraction
(-11.7 ps) and slew (57 pins over 320 ps). The top's global route also needed M6 over the partition's port band
(``runs/armyworm_me_groute.rst``, section M6 over the port bands). This record covers the partition's run from its
floorplan on, with those changes.

IR hot spots
------------

The sign-off run's voltage map (``build/signoff/search_partition/ir/VDD.voltage.csv``) put every spot over 0.4%
at a row end beside a macro or in the gap between the two dense M5 bands. The rows stop at the macros' 2 um halo,
and the M5 straps over the halo reach no rail, so the rail at y = 42.93 um from x = 94.0 um was fed only from the
strap at x = 98.7 um::

    clkbuf_sram_3 M1 94.5000 42.9300 0.693594
    FILLER_155_1758 M1 96.0660 42.9300 0.695075
    FILLER_155_1808 M1 98.7660 42.9300 0.697844

The M1 and M2 rails together are about 28 ohm/um, so the SRAM clock buffer's 31 uA (22 uW of BUFx12 at 0.7 V)
over 4.7 um of rail gives most of the 6.4 mV. The clock-tree buffers of the aligner between x = 92 and 104 um,
outside both dense bands, read 2.0 to 2.6 mV. ``pdn.tcl`` now puts an M5 pair 0.1 um inside each row end that has
no strap within 1 um (six pairs, the core's east edge among them), and runs the doubled M5 straps without a gap
from the SRAM columns to 20 um past the source SRAM. A query of the new grid gives every row end a strap of each
net within 0.78 um, except the east end of the channel between banks 1 and 2, at 1.02 um (VDD) and 1.21 um (VSS).

Routing stage
-------------

The port band's M6 blockage took 15% of the router's M6 (464,321 of 543,218 tracks before derating), and the
first global route needed 22 rounds to clear its overflow, against 9 before. Three attempts at the repairs:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Repair
     - Outcome
   * - 1
     - slew (10% margin), setup and hold at global-route parasitics, each followed by an incremental global route
     - the incremental global route after setup and hold repair ran for 45 minutes without ending and was stopped
   * - 2
     - the same, with a full global route after each legalization
     - the resizer found no routes to the moved pins (EST-0026) and setup repair was still running after 20
       minutes; stopped
   * - 3
     - slew (10%) and hold (20 ps) at placement parasitics, then one global route
     - 2,295 hold buffers (+1.4% area), and the global route still overflowed after 50 rounds; stopped
   * - 4 (commit ``8a1c901``)
     - slew (10%) and hold (10 ps) at placement parasitics, then one global route that may leave overflow to the
       detailed router
     - routed, see below

ECO stage
---------

A first ECO repaired with buffers on the extracted first routed partition, destroyed the wires of the 403 nets it
touched and routed again: the detailed router started over on every net and reported 408,596 violations in its
first pass. It was stopped. ``eco.tcl`` now only moves cells to SLVT: the kit's LEFs for the three flavours of a
cell differ only in their implant layers, so no placement or routing changes. On the first routed partition it
moved 8 slow drivers and 11 cells of failing setup paths, and setup went from -11.66 ps to +4.24 ps, hold was
unchanged (+12.97 ps SS, +1.31 ps FF), and 8 pins of ``u_sequencer`` stayed over the slew limit, since their
drivers were SLVT already. SLVT stayed at 17.5%.

Attempt 4, routed
-----------------

Two hold buffers and 33 slew buffers before the global route, which cleared its overflow in 21 rounds. At the
global route's parasitics setup was -61.0 ps (TNS -3,297 ps) and hold +2.7 ps at SS and -6.5 ps at FF. The
detailed router took about 57 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 10008.
    [INFO DRT-0199]   Number of violations = 1647.
    [INFO DRT-0199]   Number of violations = 1289.
    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

Then the ECO and final stages of commit ``1a73dab``, all with OpenRCX parasitics and SS and FF loaded:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, extracted
     - After the ECO (final database)
   * - Setup WNS at SS
     - -65.3 ps, TNS -2,030 ps
     - -7.95 ps
   * - Hold WNS at SS / FF
     - -6.83 / -9.00 ps
     - -6.83 / -8.98 ps
   * - Pins over the slew limit at SS
     - 280, worst 690.8 ps
     - 236, worst 630.1 ps
   * - SLVT share
     - 17.4%
     - 18.1% (231 cells swapped, none moved)
   * - Cells, utilization
     - 29,751, 52.3%
     - the same
   * - Wire
     - 289,251 um, no violation from the router
     - the same

The slew misses are new: with slew repaired only at placement parasitics, the 84 um nets from the source port's
registers at the port edge to the source buffer's inverters (for example ``u_source_buffer/_0624_``, 39.9 fF of
wire on an SDFHx1 output) came out twice as long in capacitance as estimated. The first routed partition had
repaired them at global-route parasitics. The routing stage of commit ``98592ef`` repairs slew and hold again
after the global route, each followed by an incremental global route, and leaves setup to the ECO. Its run was
started and stopped after a few minutes to leave the machine to the sign-off runs, so it has not been seen to
work, and the figures above are those of attempt 4. The final database that sign-off judged has the swaps put
into a fresh copy of the routed database (``runs/search_partition_signoff2.rst``, run B).
