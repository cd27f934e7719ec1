Integration notes
=================

These notes are for chip integration of ``lbist_hub``. The ports and registers
are specified in the interface note, and the floorplan and clocking in the
plan.

Clocks and resets
-----------------

- Drive ``clk`` at 1.0 GHz from the reticle's clock at the centre of the west
  edge. The hub makes ``axi_clk`` itself. The AXI master must run at
  500 MHz on the same clock and act on the ``clk`` edges at which
  ``axi_clk_phase`` is 1.
- Both resets are synchronous to ``clk`` and active low. Assert both together
  for at least 8 cycles at power-on, so that the divider's phase is loaded.
  Either reset may then be asserted alone.
- The corridor registers run through both resets. Their latency is one cycle
  in each direction, and the fabric owns their valid bits.

Modes
-----

``func`` holds ``test_mode`` and ``scan_en`` at 0. ``shift`` holds both at 1
and runs ``clk`` at 100 MHz. The eight top-level chains enter on
``scan_in[7:0]`` and leave on ``scan_out[7:0]``.

Software rules
--------------

- Program each hub's ``WF_TIMEOUT`` at least 32 cycles longer than those of
  all its children in the spanning tree.
- A tile attached to the test bus must answer every read within 1,023 cycles.
  The hub ignores a March start for 1,024 cycles after ``rst_n`` ends.
- Read a group's histogram and log in pause mode, before the release.

Physical hand-off
-----------------

The hub routes signals on M1 to M7 and uses M8 and M9 for power. Pins sit on
the edges listed in the plan, and the hand-off views are built by the
Makefile: GDS, LEF, Liberty (SS and FF), netlist, SPEF and SDC.
