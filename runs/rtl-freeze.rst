RTL freeze
==========

The RTL is frozen at the commit that adds this record. From here an RTL
change needs a reason from a report, a review finding or a failing test, and
the record of the run that gave it.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - ``SKEW_WINDOW``
     - 4
     - trial syntheses at 4, 8 and 12 (29,447, 36,544 and 44,122 cells), in
       the skew-window record
   * - slice outline
     - 97.20 um x 97.20 um (9,447.8 um2)
     - the scan netlist at 52% utilization, placed at 51.5% (cells, taps and
       macros over the core), in the outline record
   * - die outline
     - 456.84 um x 228.42 um (104,351.4 um2)
     - four slices and their channels and corridor across, the width rounded
       to two sites, the height half of it; the spine is 26.02 um
   * - channels, corridor
     - 10 um, 40 um
     - doc/plan.rst, section Floorplan

The die follows from the slice: 4 x 97.20 + 2 x 10 + 40 + 2 x 4 = 456.80 um,
rounded up to 456.84 um on the 0.108 um grid of two placement sites, and half
of that in height.

Last changes before the freeze
------------------------------

- The top now registers the slices' reset once for each slice, in its own
  instance. With one register for all eight, the placed hub delivered
  ``rst_n`` to the far slices 172 to 266 ps after the clock, against the
  slice's input budget of 150 ps (hub placement record).

Checks at the freeze
--------------------

The bench (15 runs), design and lock checks pass at the top with the new reset
stages (``signoff run signoff/lbist_hub.toml --only lock,design,bench``). The
coverage check is run in CI from this commit on. Its figures are in the
coverage record.

Changes after the freeze
------------------------

Each came from a failing check, and the outline figures above stand:

- ``rtl/hub/lbist_axi_slave.sv``: the AXI handshake outputs and the core
  request are masked by the AXI reset copy. The gate-level runs from
  all-ones start values (``gatesim``) had shown ``s_axi_bvalid`` at 1 during
  reset, since ``axi_clk`` stops while both resets are low (hub run 2
  record).
- ``rtl/hub/lbist_march.sv``: the three tag arrays are packed. The hub's
  ``rtl`` check had paired ``tag_timer[1][*]`` with the wrong registers,
  since synthesis named the unpacked bits ``tag_timer[0][0..79]``, and
  failed 106 registers (hub run 3 record). Behaviour is unchanged; the hub
  bench passes.
