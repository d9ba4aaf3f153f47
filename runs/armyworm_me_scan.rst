Top scan stitching
==================

The top now has its own scan stage between the power grid and placement. It swaps every DFFHQN of the top for the
SDFH of the same size and name, as the partition does, gives the flops a location by a quick initial placement, and
stitches three chains by that location. Placement then starts from the scan database. The partitions' chains 0 to
31 already pass through the RTL and are not touched.

Chains
------

The four flops of each reset synchronizer (``u_core_reset``, ``u_axil_reset``) are held by ``test_mode`` and stay
as they are, with no error. Their gate stages are the only asynchronous-reset flops of the top. No chain contains a
synchronizer flop, so none ends on a first stage. ``scan_out[34:32]`` were tied low in the RTL through one TIELO
and three buffers. The ports are now driven by the chains' last flops, and the tie and its buffers are removed.

The clk flops are split at their median x into two chains of equal length. Each chain runs north through the
western half of its flops and back south through the eastern half, row by row in 2 um rows, so that both ends lie
at the southern end of its flops. Chain 32 covers slot 3 west of the spine, chain 33 the spine itself. The
register flops sit at the corner, so chain 34 has its ends about 310 um north of its ports. The chain list is
written to ``build/armyworm_me/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Extent after placement (um)
     - Flop-to-flop wire, Manhattan (um)
   * - 32
     - ``clk``
     - 2,773
     - x 46 to 204, y 83 to 457
     - 9,200
   * - 33
     - ``clk``
     - 2,772
     - x 196 to 212, y 22 to 703
     - 8,292
   * - 34
     - ``axil_clk``
     - 595
     - x 171 to 206, y 308 to 393
     - 2,557

From the stage's log::

    scan flops: clk 5545, axil_clk 595, held off the chains 8
    chain 32: 2773 flops
    chain 33: 2772 flops
    chain 34: 595 flops

Timing
------

The partition abstract was rewritten after the last top placement, so make redid synthesis, floorplan and grid
first. To separate the two changes, the previous placement script was also run on the new grid without scan. It
gave the same figures as the last placement. Timing is at SS with placement parasitics and ideal clocks, against
the partition's Liberty model, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Worst hold
   * - Last placement
     - -36.6 ps
     - -342 ps
     - +11.5 ps
   * - New abstract, no scan
     - -36.6 ps
     - -342 ps
     - +11.5 ps
   * - New abstract, with scan
     - -76.4 ps
     - -1,059 ps
     - +33.7 ps

``check_placement`` passed and detailed placement moved no cell by more than 52 um. The failing endpoints are the
same as without scan, the source port's handshake in the dispatcher and ``src_ready``::

    u_dispatcher/port_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  788.58  864.98  -76.40 (VIOLATED)
    src_ready (output)                    541.70  612.55  -70.85 (VIOLATED)
    u_dispatcher/port_block_y[7]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  794.54  854.61  -60.07 (VIOLATED)

On ``port_ready`` the scan flop's setup is 28.1 ps against 15.5 ps for the DFFHQN, and ``src_valid`` now takes
27 ps longer on its 350 um from the south-edge pin to the dispatcher. Apart from these, only ``s_axil_arready``
misses, by 0.8 ps (4.5 ps without scan). The fix is the one already named for the source port: registers for ``src_valid`` at the south-edge
pins, by a region or in the RTL. The worst hold endpoint is still the fetch data input (``u_fetch/r_data``), and
the shift paths between chain neighbours have at least +36 ps.

Not run
-------

The scan shift simulation was not run at the top, because it needs the partitions' netlists for chains 0 to 31.
Global route and the early IR run were not redone on the new placement, and no sign-off run was made. Clock tree
and hold repair are still to come.
