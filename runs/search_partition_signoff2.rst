Partition sign-off, rerouted partition
======================================

Two whole runs of ``signoff run signoff/search_partition.toml`` on the partition of
``runs/search_partition_reroute.rst`` (routing stage of commit ``8a1c901``, threshold-swap ECO of ``1a73dab``).

Run A: the ECO session's database
---------------------------------

The first run took the final database that the ECO session had written after extracting, which had lost the
detailed router's patches. It ended::

    SIGNOFF FAIL search_partition (not signed off): 21 passed; failed: structure, routing, ir, lvs, faults;
    open: drc, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels

Structure, IR and faults failed only because their pending rows had nothing left to cover: ``res_data[63]`` is now
listed under ``[[allow]]``, and the three planted faults were caught. The figures that changed:

.. list-table::
   :header-rows: 1

   * - Check
     - First run (``91e1528``)
     - Run A
   * - ir, VDD / VSS
     - 0.92% / 0.73%, worst at ``clkbuf_sram_3``
     - 0.26% / 0.26% (passes; at most 0.4%)
   * - slack, setup
     - -11.7 ps at SS on 5 endpoints
     - met, +1.5 ps
   * - slack, hold
     - met
     - -9.0 ps at FF (21 endpoints, 72.8 ps in all), -6.8 ps at SS (2), -4.8 ps at TT (3), in both modes;
       ``fill_data[220]`` into ``u_fill_port/write_data[220]`` and ``u_row_aligner/read_slot`` into a scan input
   * - electrical
     - 57 slew misses at SS, worst 370 ps
     - 235 slew misses at SS (63 at TT, 59 at FF), worst 630 ps at ``u_source_buffer/_1526_/A``; one pin over
       its capacitance limit, ``u_sequencer/_2157_/Y`` at 29.5 fF against 23.0
   * - routing, lvs, drc
     - passed (DRC not reached)
     - 15,887 M2 minimum-area and 3,439 corner-spacing markers (M2 to M5) in routing; in DRC 14,392 V1 enclosures by M2 and
       1,143 M3 corner spacings on 51 of 252 windows; two database shapes on M2 missing from the GDS
   * - power
     - 78.4 mW
     - 78.4 mW

The routing, LVS and DRC markers are the router's patches that extraction drops. ``eco.tcl`` now only chooses the
swaps, and ``eco_apply.tcl`` puts them into a fresh copy of the routed database (commit ``1e2e8b1``). The hold and
slew misses come from the routing stage of ``8a1c901``, which repaired both only at placement parasitics; the
routing stage of ``98592ef`` repairs them again after the global route and has not been run to the end.

The voltage maps of run A, cells coloured by their drop against the 0.4% budget (blue none, green half, red all):

.. image:: search_partition_ir_vdd.png
   :width: 600

.. image:: search_partition_ir_vss.png
   :width: 600

Run B: the database with the router's patches
---------------------------------------------

The same swaps were put into a fresh copy of the routed database with ``eco_apply.tcl`` (231 cells), and the
final stage and a second whole run followed, with ``--record``, which wrote ``runs/signoff.csv``::

    SIGNOFF FAIL search_partition (not signed off): 24 passed; failed: ir, drc, faults, record;
    open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels

IR, DRC, faults and record failed only because their pending rows, read when the run started, had nothing left
to cover; those rows are gone. Routing, LVS and DRC pass again (DRC on 51 of the die's 252 windows, with 28,479
markers in the 14 rules that stock blocks break too, which the command does not judge). IR is 0.26% on both
rails. The slack and electrical misses are those of run A: hold -9.0 ps at FF on 21 endpoints, and 235 slew
misses at SS, worst 630 ps. They stand in ``signoff/pending`` until the routing stage of ``98592ef`` has run.
