Top source port at placement
============================

The top misses setup at placement on the dispatcher's source port. ``src_valid`` arrives 300 ps after the clock at
the south-edge pins, and the placer puts ``port_ready``, ``port_beat`` and ``port_block_x/y`` with the rest of the
dispatcher at the inner corner, about 350 um away. We tried to close it in the placement script alone, by keeping
the port's registers at the source pins. Neither attempt improved timing, so the placement script is unchanged.
Timing is at SS with placement parasitics and ideal clocks, against the partition's Liberty model.

Attempts
--------

A fence for the fan-out of ``src_valid``, ``src_sof`` and ``src_data`` up to the first registers, and for the
fan-in of ``src_ready`` without the reset synchronizer, was tried first. That is 287 cells in an exclusive region
of 45.5 x 10.5 um under the pins. Global placement gave the region a negative target density and stopped::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The same 287 cells were then placed in the south margin rows under the pins and fixed through global placement.
That made it much worse. The head and spare data registers take their enables from the dispatcher at the corner,
so those paths now cross the 350 um twice, and the reset synchronizer's gate logic was drawn south, away from
the west pins::

    m_axi_arvalid (output)                461.70  983.64 -521.94 (VIOLATED)
    u_dispatcher/head_data[58]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  793.21  924.53 -131.32 (VIOLATED)

With only the 23 ``port_*`` registers fixed there, the worst path moved to ``gate_n``. It leaves the reset
synchronizer near the corner, and joins ``src_valid`` in the transfer enable, so it now crosses to the south
edge, with ``head_consume`` from the corner in the same cone::

    u_dispatcher/port_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  818.87 1290.97 -472.11 (VIOLATED)
    u_dispatcher/spare_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  818.70  948.01 -129.31 (VIOLATED)
    src_ready (output)                    541.70  643.11 -101.41 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Worst hold
   * - Scan placement, unchanged script
     - -76.4 ps
     - -1,059 ps
     - +33.7 ps
   * - Source cone fenced
     - no result
     - no result
     - no result
   * - Source cone fixed at the pins (287 cells)
     - -521.9 ps
     - -47,438 ps
     - +11.9 ps
   * - Port registers fixed at the pins (23 cells)
     - -472.1 ps
     - -1,217 ps
     - +37.0 ps

``check_placement`` reported no error in either run with fixed cells, and detailed placement moved no cell by
more than 46 um.

Cause
-----

The port's next state needs three signals that start at opposite ends of the die: ``src_valid`` at the south
edge, and ``gate_n`` and ``head_consume`` at the inner corner. Wherever the port registers are placed, one of
them crosses the 350 um in the same cycle. The registers cannot close this alone. The RTL should register
``src_valid`` and ``src_sof`` at the pins first, or the source port should move next to the dispatcher.

In the unchanged run ``src_ready`` misses by 49 ps from ``port_ready``, and by 71 ps on a path that starts at
``rst_n``. The second runs through the reset synchronizer's test-mode bypass to the south edge. Placement cannot shorten it, because ``rst_n`` is on the
west edge. In functional mode ``test_mode`` is low, so sign-off's case analysis removes this path.

Not run
-------

Global route, the early IR run and sign-off were not run for these attempts.

Pin stage, source queue and reset stages
----------------------------------------

The RTL now registers the source port at its pins. ``src_valid``, ``src_sof`` and the samples go into a pin
stage, and the beats pass to a queue of four (the head register and three entries). Because the pins are a cycle
away from the queue, ``src_ready`` comes from a credit: the queue grants it only while the head alone is full,
which leaves room for the three beats that can still arrive. The frame-end logic that holds ``src_ready`` low
between frames stays with the pin stage. The top bench, coverage, the top's mutants and the four-state reset run
pass on the new RTL.

The first placement with the pin stage (``make top-place`` from synthesis, abstract from the partition's clock-tree
database) missed by much more. The placer drew the dispatcher's source side down to the pins, and now the
synchronized core reset crossed the die in one cycle, from the reset synchronizer at the west pins to the source
side at the south edge::

    Startpoint: u_core_reset/logic_stages[1]$_DFF_P_
    u_dispatcher/frame_count[13]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  793.67 1085.00 -291.34 (VIOLATED)

Every path below -42 ps started at the reset synchronizer or at ``rst_n``. Two changes followed:

* Each unit that the reset reaches takes it through one register of its own (``rtl/reset_stage.sv``), and the
  dispatcher has one for its window side and one for its source side. All copies are one cycle behind the
  synchronizer, so the units still leave reset together, and the ports stay closed by the synchronizer's gate
  output meanwhile.
* ``take``, decided at the source queue, now reaches the window side through a register (``frame_taken``). The core
  copy of the set, the frame count and ``frame_start`` follow a cycle later. ``window_idle`` is registered too.
  PENDING holds the staged set until the taken event has reached the register domain, which is after the copy.

The placer also pulled the pin registers up the spine, where ``src_valid`` missed by 42 ps into ``pin_ready``.
``place.tcl`` now holds the 91 pin-stage registers in the south margin under the source pins through global
placement, and lets detailed placement legalize them.

.. list-table::
   :header-rows: 1

   * - Run (scan flops, SS, ideal clocks)
     - WNS
     - TNS
     - Worst hold
   * - Before, source port at the corner
     - -76.4 ps
     - -1,059 ps
     - +33.7 ps
   * - Pin stage and queue, reset unchanged
     - -329.8 ps
     - -9,612 ps
     - +13.6 ps
   * - With reset stages, ``frame_taken`` and the pin stage held at the pins
     - -20.7 ps
     - -54 ps
     - +10.9 ps

The two worst paths are ``rst_n`` through the reset synchronizer's test-mode bypass, to ``src_ready`` (-20.7 ps)
and to ``pin_ready`` (-16.1 ps). In functional mode ``test_mode`` is low. With ``test_mode`` and ``scan_en`` held at
0 the worst slack is -17.2 ps, from ``height_blocks`` at the corner to ``port_last_row`` in the pin stage, and the
synchronizer's gate output reaches ``src_ready`` with +1.4 ps. The top
synthesized to 25,422 cells (6,374 flops), 24.3% SLVT.

.. image:: armyworm_me_placed.png
   :width: 300

Not run: global route and sign-off on this placement at the time of this record.
