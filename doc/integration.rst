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
- Change the parent port in ``WF_CTRL`` only while no wave is open or after
  the end packet has left the hub, since the parent's output stage holds up
  to two flits of the old parent.

Slice budgets
-------------

Every slice budget counts from the mean clock arrival at the slice's
registers, as the top's do.

.. list-table::
   :header-rows: 1

   * - ports
     - input max / min (ps)
     - output max / min (ps)
     - derivation
   * - ``link_rx``, ``link_tx``, ``link_group``
     - 370 / 0
     - 370 / 0
     - the top's 350 ps plus the few um from the die edge and at most one
       top port buffer, about 20 ps at SS
   * - ``ring_in``
     - 370 / 12
     -
     - see below
   * - ``ring_out``
     -
     - 700 / -60
     - see below
   * - ``rst_n``
     - 150 / 0
     -
     - a spine register beside the clock pin: about 65 ps clock to output and
       20 um with one buffer
   * - others
     - 500 / 0
     - 500 / 0
     - the top's budget for its other ports

One ring hop has the whole 1,000 ps cycle. The sending slice keeps 270 ps for
its clock to output (about 65 ps at SS), the hold buffers of its own minimum
(about 100 ps) and the wire to its pin, so ``ring_out`` is given 700 ps. The
top keeps 100 ps for its longest hop, S3 to S4, which runs about 120 um down
the east end on M6 and M7 with one repeater (about 25 ps of wire, about 50 ps
of clock OCV between H-tree branches at SS, and 15 ps of tap spread). The
receiving slice gets the rest less the 30 ps uncertainty, so ``ring_in`` is
given 370 ps.

For hold, S1 to S2 and S5 to S6 share only the H-tree root: 330 ps of
uncommon path at 5% OCV early and late costs 33 ps at FF, and the tap spread
adds up to 15 ps. ``ring_out`` therefore leaves no earlier than 60 ps after
the mean clock (an output minimum of -60 ps), and ``ring_in`` may arrive as
early as 60 - 33 - 15 = 12 ps. The hold fix sits inside the partition, the
same in every copy.

In ``shift`` every slice port gets 3,500 ps each way: the top's 30% of 10 ns
plus up to 500 ps of spine wiring.

Physical hand-off
-----------------

The hub routes signals on M1 to M7 and uses M8 and M9 for power. Pins sit on
the edges listed in the plan, and the hand-off views are built by the
Makefile: GDS, LEF, Liberty (SS and FF), netlist, SPEF and SDC.
