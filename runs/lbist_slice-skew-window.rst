Slice trial synthesis at two skew windows
=========================================

We synthesized ``lbist_slice`` twice with ORFS at the slow corner (LVT,
hierarchy kept, ``SYNTH_MINIMUM_KEEP_SIZE`` 0), once with ``SKEW_WINDOW`` 8
and once with 12. The window was set on the synthesis command line only
(``VERILOG_TOP_PARAMS``), so the RTL was not touched. Counts are Yosys ``stat``
per unit, each unit without its submodules, and flops are the DFFHQN cells
that the flow later swaps for scan flops.

.. list-table:: Cells and flops per unit
   :header-rows: 1

   * - unit
     - cells, W = 8
     - flops, W = 8
     - cells, W = 12
     - flops, W = 12
   * - ``u_checker``
     - 21,684
     - 3,791
     - 29,401
     - 4,955
   * - ``u_checker.u_expected`` (with ``u_prbs``)
     - 1,819
     - 51
     - 1,764
     - 51
   * - ``u_checker.u_votes``
     - 1,267
     - 46
     - 1,267
     - 46
   * - ``u_picker`` (with both halves and ``u_drop_counter``)
     - 4,089
     - 641
     - 4,089
     - 641
   * - ``u_regs``
     - 2,426
     - 120
     - 2,426
     - 120
   * - ``u_sequencer`` (with ``u_fail_count``, ``u_transmit``)
     - 3,208
     - 281
     - 3,239
     - 281
   * - ``u_log``
     - 1,733
     - 226
     - 1,733
     - 226
   * - ``g_bank[0..1].u_updater``
     - 1,220
     - 262
     - 1,220
     - 262
   * - ``u_ring_stop``
     - 550
     - 130
     - 550
     - 130
   * - macros, clock gates, top
     - 16
     - 0
     - 16
     - 0
   * - total
     - 38,012
     - 5,548
     - 45,705
     - 6,712

The checker is 57% of the slice at W = 8 and carries all of the growth with the
window: about 1,920 cells and 290 flops per step of the window, against the
plan's 2 x 128 = 256 flops per step. Cell area without the macros is
4,708 um2 at W = 8 and 5,677 um2 at W = 12.

Both windows are well above the 24,000 cells that the plan expected, so the
window alone cannot bring the slice to that figure. Linear extrapolation gives
about 30,300 cells at W = 4, the lowest accepted window. Most of the excess
is the checker's combinational logic, about 17,900 cells at W = 8. The
limits file's ceiling of 48,000 cells is met at both windows.

Not checked here: timing (see the placement record) and any window other than
8 and 12.
