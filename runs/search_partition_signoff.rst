Partition sign-off, first whole run
===================================

``signoff run signoff/search_partition.toml -j 12`` ran on the routed partition of commit ``91e1528`` (the
database of ``runs/search_partition_route.rst``). The session ended while DRC and the faults were still running, so
this is a partial record of the checks that had finished, read from the run's own lines.

Passed: lock, size, design, bench, coverage, placement, equiv, grid, crossings, parasitics, corners, gatesim,
macros, lvs, power, exceptions, clocks, constrained, sdc, routing, rtl. The kit has no antenna rules and no LVS
deck, so antenna passed with nothing to judge and LVS traced metal and vias to the cells' pins only. Equivalence and
the RTL comparison hold ``scan_en`` and ``test_mode`` at 0. The SRAMs have typical views only, so their paths,
power and IR are estimates.

Misses::

    fail setup/func/SS: -0.011656 ns (at least 0), u_fill_port/active_buffer$_SDFFE_PN0P_/QN to
         u_row_aligner/bank_data[208]$_DFF_P_/D; 5 of 8753 endpoints miss, by 0.03977 ns in all
    fail slew/func/SS: 57 pins over; worst u_sequencer/_2730_/D 0.3702 ns (at most 0.32)
    fail drop/VDD: 0.91514 % (at most 0.4), 6.41 mV at clkbuf_sram_3 (94.5, 42.93)
    fail drop/VSS: 0.73371 % (at most 0.4), 5.14 mV at clkbuf_sram_3 (94.5, 42.66)
    fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": res_data[63]

The setup and slew misses need an ECO stage on the routed database. The IR run feeds the grid from its 21 M6 pin
shapes, and the worst drop sits at ``clkbuf_sram_3``, one of the buffers of the SRAM clock branch. Local straps
and spread clock buffers there, as the requirements allow, were not tried. DRC, faults, record and the
top's run were not reached.
