Partition clock tree with the gated roots left beside their gates
=================================================================

The signed-off partition of ``runs/search_partition_route4.rst`` (third run) met its own sign-off, but its clock
spread did not leave room for the 100 ps of core clock skew through the hierarchy. Sign-off read 120.8 ps of
clock skew inside the partition, and its Liberty model gave an insertion delay of 204.3 to 340.6 ps at SS, against
204.9 to 295.1 ps for the build before it.

Cause
-----

We timed every register and SRAM clock pin of the final database with the SS parasitics of the final stage, and
of the clock-tree database with the stage's own estimate. All 266 sinks that arrive after 300 ps hang from the row
aligner's ``bank_clk`` tree, and its ``rotate_clk`` and ``span_clk`` trees come next. On those three gated trees
the stage from the clock gate to the tree's root buffer took 87.2, 69.6 and 60.4 ps, against 32 to 40 ps on the
other 14 gated trees::

    nominal SS arrivals       register and SRAM clock pins
    final, sign-off SPEF      219.6 to 340.6 ps, spread 121.0 ps
    clock tree, estimate      221.0 to 289.8 ps, spread 68.9 ps

The outlier step of ``flow/search_partition/cts.tcl`` moves every tree buffer that stands outside the box of its
sinks into that box. That included the roots of the gated trees, which the tree builder had put beside their gates,
so the three roots ended 19 to 27 um from their gates, and the wire hung on an ICGx1 in place of the root's
BUFx16f. Routing then added 52 ps to the tail, nearly all of it on those nets (the ``bank_clk`` gate net was routed
58 um for a 27 um span). A what-if with the three roots moved back gave a spread of about 70 ps on the sign-off
parasitics.

The step now leaves a buffer whose input is driven by a clock gate where the tree builder put it.

Run
---

The partition flow ran again from its clock tree (commit ``f139b0f``, with the abstract's supply pins in pieces
of ``4cd6db6``), 8 threads, then ``signoff run signoff/search_partition.toml -j 8 --record``::

    SIGNOFF PASS search_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``f3ae806``
     - ``f139b0f``
   * - Clock skew (sign-off)
     - 120.8 ps
     - 60.0 ps
   * - Insertion delay at SS in the model, rise
     - 204.3 to 340.6 ps
     - 203.4 to 280.0 ps
   * - Setup, hold (worst over corners and modes)
     - +0.4 ps, +0.2 ps
     - +3.6 ps, +1.8 ps
   * - IR drop
     - 0.26%
     - 0.26%
   * - Power at the virus workload
     - 78.40 mW
     - 78.34 mW
   * - Wire length
     - 256,277 um
     - 257,432 um

The model's spread is 52.6 ps nominal at SS (280.0 / 1.05 - 203.4 / 0.95). The mutants check passed with the two
known survivors of ``doc/plan.rst``.

.. image:: search_partition_route5.png
   :width: 500

*Final placement by module.*

Not run: flat timing of this partition inside the top, and the top rebuilt around it. The top of
``runs/armyworm_me_route3.rst`` holds the partition of ``f3ae806``.
