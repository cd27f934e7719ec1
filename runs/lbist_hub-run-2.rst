Hub, second full run
====================

The hub was rebuilt from synthesis after the AXI slave's reset masking
(gate-level runs from all-ones starts had shown ``s_axi_bvalid`` at 1 during
reset, because ``axi_clk`` stops while both resets are low). It was placed
and routed against the views of the slice's first ECO, copied aside, so that
the slice's later ECO could not change them under a running stage. The
slice's LEF is the same in both.

Flow changes
------------

The first run's misses each had a cause in the flow:

- Setup, -27.7 ps at sign-off, from ``tile_cmd_ready`` to the March tag
  timers. A 60 ps hold buffer stood on the port's net, ahead of the input
  buffer that feeds every March path. Hold is repaired in a session with FF
  alone (the divided clock's latency is wrong with both corners loaded), so
  that session could not see what the buffer cost at SS. The setup stages
  now list every data net on a path with less than 50 ps of slack at SS,
  input port nets included (``flow/lbist_hub/critical_nets.tcl``), and the
  hold session marks them dont-touch while it repairs.
- Setup lost 31 ps from global route to the extracted final database. The
  global-route setup repair now keeps a 30 ps margin, and hold repair 10 ps.
- Electrical, 46 pins over the slew limit after detailed routing: the
  global-route ``repair_design`` keeps a 20% slew and capacitance margin.
- Routing, three M5 spacing markers beside the north wavefront pins: every
  pin is now as wide as its layer's wire (24 nm on M5, where the pins were
  32 nm).
- The port net ``clk`` no longer carries the tree's double-width rule.

A trial of the changed stages on the old netlist and slice views
(``build/hub_trial``, 3 threads) read, at global route, +5.3 ps with the
old 5 ps margin and +11.6 ps with 30 ps, and hold +3.0 ps at FF.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - note
   * - place
     - +19.5 ps
     - -5.9 ps
     - ideal clocks
   * - cts
     - -5.8 ps
     - -10.1 ps after repair
     - 1,257 critical nets kept from hold repair; top registers at a mean
       of 491.9 ps against 494.0 ps
   * - grt
     - +24.7 ps
     - +4.5 ps
     - no overflow
