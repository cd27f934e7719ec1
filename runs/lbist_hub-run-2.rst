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
   * - route
     - 
     - 
     - 10 threads, 76 minutes: 11,519 markers after the first pass, none
       after the fourth
   * - final
     - -32.5 ps
     - 
     - two corridor outputs (``mesh_s_out[122]``, ``mesh_n_out[60]``) and
       ``wf_w_in_data[58]``; ``tile_cmd_ready`` no longer among the worst

The first final database left 33 dont-touch cells (the H-tree's buffers,
taps and latches, and the top tree's delay buffers) off the rails, because
``global_connect`` skips such cells::

   [WARNING ODB-0383] htree_half_west is marked do not touch and will be skipped in global connections.

The final stage now lifts the marks around ``global_connect``, and the
rebuilt database has no unconnected supply pin (0 of 1,068,478).

Clock
-----

Flat over both levels with extracted parasitics (``make flat-clock``), at
SS::

   insertion 500.4 ps at u_slice6/u_picker/g_half[0].u_half/pending_q[53]$_SDFF_PP0_/CLK (limit 600)
   skew among flip-flops 102.6 ps, from 397.7 at u_slice3/... to 500.4 at u_slice6/... (limit 100)
   tap spread 17.5 ps, earliest u_slice3 at 235.2, latest u_slice6 at 252.7 (limit 15)

At FF the same run passes (334.3 ps, 81.5 ps, 12.8 ps). The hub's own
report reads the taps of the four western slices at 262 to 264 ps and of the
eastern ones at 246 ps after routing, against 252 and 247 ps at global
route. The west half of the spine is the one crowded with M6 signal wires
in the picture (AXI, March, ring head and tail), so we take it that the
west arm of the tree lost its balance in detailed routing, and have not yet
checked its route. The same skew shows in flat timing as hold misses of 0.9 to 3.5 ps at FF
from the western slices' link inputs (``link6_rx[0]`` to
``u_slice6/u_checker/rx_q[0]``, for one), whose registers now stand later
than the mean arrival that the port budgets count from.

Flat timing
-----------

``make flat-timing`` (hub and slice netlists, each copy with its SPEF):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst
     - verdict
   * - func, SS
     - setup -32.1 ps, ``wf_w_in_data[58]`` to its input register; slices
       +22.8 ps, boundaries and ring hops +31.6 ps at worst (S3 to S4)
     - FAIL
   * - func, FF
     - hold -3.5 ps from ``link6_rx[0]`` into ``u_slice6``, -0.9 to -1.8 ps
       into slices 0, 1 and 7; top +2.3 ps, inside the slices +2.3 ps
     - FAIL
   * - shift, SS
     - setup +4,541 ps
     - PASS
   * - shift, FF
     - hold +1.3 ps (``link6_rx[0]`` into ``u_slice6``)
     - PASS

Sign-off
--------

``signoff run signoff/lbist_hub.toml -j 6 --record`` (signoff 1.6d, 67
minutes, most of it the DRC deck on 212 windows) ends::

   SIGNOFF FAIL lbist_hub (not signed off): 21 passed; failed: equiv, rtl, ir, drc, slack, clocks, electrical; open: levels

Bench, gate-level runs from every start, coverage (100% of lines, 99.5% of
branches), mutants (29 of 30, 17 of 20 in control), structure, crossings,
grid, LVS, routing, macros, power, corners and the constraint checks pass.
The misses, each with its figure in ``signoff/pending``:

- slack: setup -16.1 ps (``wf_w_in_data[58]``, one endpoint) and -22.0 ps
  at two corridor outputs; hold -6.6 ps at FF on 105 wavefront input
  registers. Their port nets were on the setup-critical list, so the hold
  session never buffered them.
- electrical: 70 scan inputs of corridor registers over the slew limit
  (0.370 ns), on unbuffered chain nets along the corridor.
- clocks: 148.9 ps of clock slew at TT on the four lockup latches at the
  slices' scan exits.
- ir: 3.07% (VDD) and 2.86% (VSS) against 2.25%, at the clock buffers in
  the spine west of the corridor.
- drc: 20 markers of M6.W.3 and M7.W.3. The tree's non-default rule is
  exactly twice the minimum width, which the deck forbids.
- equiv and rtl: the slices' scan inputs, which the flow wires to the top
  chains, differ from synthesis, and ``[[inserted]]`` takes top ports only
  (``u_slice*/scan_in*`` was refused). The rtl check also leaves 53
  registers of the AXI slave and the March sequencer without a partner,
  for a cause we have not found.
- levels: the slice is OPEN.
