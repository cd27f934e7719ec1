Slice trial synthesis at three skew windows
===========================================

We synthesized ``lbist_slice`` with ORFS at the slow corner (LVT, hierarchy
kept, ``SYNTH_MINIMUM_KEEP_SIZE`` 0) at ``SKEW_WINDOW`` 8 and 12, as the review
asked (finding R9), and at 4, the lowest accepted window. The window was set
on the synthesis command line only (``VERILOG_TOP_PARAMS``), so the RTL was not
touched. Counts are Yosys ``stat`` per unit, each unit with its submodules
folded in as named, and flops are the DFFHQN cells that the flow later swaps
for scan flops. ``make slice-trial`` repeats the runs at 8 and 12.

.. list-table:: Cells and flops per unit
   :header-rows: 1

   * - unit
     - cells, W = 4
     - flops, W = 4
     - cells, W = 8
     - flops, W = 8
     - cells, W = 12
     - flops, W = 12
   * - ``u_checker``
     - 14,666
     - 2,631
     - 21,815
     - 3,795
     - 29,439
     - 4,959
   * - ``u_checker.u_expected`` (with ``u_prbs``)
     - 1,141
     - 51
     - 1,141
     - 51
     - 1,141
     - 51
   * - ``u_checker.u_votes``
     - 1,266
     - 46
     - 1,266
     - 46
     - 1,266
     - 46
   * - ``u_picker`` (with both halves and ``u_drop_counter``)
     - 3,889
     - 641
     - 3,889
     - 641
     - 3,889
     - 641
   * - ``u_regs``
     - 2,426
     - 120
     - 2,426
     - 120
     - 2,426
     - 120
   * - ``u_sequencer`` (with ``u_fail_count`` and ``u_transmit``)
     - 2,540
     - 281
     - 2,488
     - 281
     - 2,442
     - 281
   * - ``u_log``
     - 1,733
     - 226
     - 1,733
     - 226
     - 1,733
     - 226
   * - ``g_bank[0..1].u_updater``
     - 1,220
     - 262
     - 1,220
     - 262
     - 1,220
     - 262
   * - ``u_ring_stop``
     - 550
     - 130
     - 550
     - 130
     - 550
     - 130
   * - macros, clock gates, top
     - 16
     - 0
     - 16
     - 0
     - 16
     - 0
   * - total
     - 29,447
     - 4,388
     - 36,544
     - 5,552
     - 44,122
     - 6,716

The checker is 60% of the slice at W = 8 and carries all of the growth with
the window: about 1,830 cells and 291 flops per step, against the plan's
2 x 128 = 256 flops per step. Cell area without the macros is 3,646 um2 at
W = 4, 4,579 um2 at W = 8 and 5,550 um2 at W = 12.

All three windows lie above the 24,000 cells that the plan expected. W = 4
comes nearest, 23% over, and W = 8 is 52% over. The limits file's ceiling of
48,000 cells is met at every window. Most of the excess is the checker's
combinational logic, about 18,000 cells at W = 8, where the plan counted
flops alone.

An earlier RTL version gave 38,012 and 45,705 cells at W = 8 and 12; the
figures above are from the RTL as it stood for the placement runs.

Not checked here: timing at W = 4 and 12 (the placement records are at
W = 8), and any window other than 4, 8 and 12.
