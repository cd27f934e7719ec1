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
- ``rtl/hub/lbist_wavefront.sv`` and ``rtl/hub/lbist_wf_input.sv``: the
  wavefront output stage no longer uses ``out_ready`` as a load enable, and
  each input takes ``in_data`` straight into a register. The hub's sign-off
  at SS on the release-2 build had missed setup on wavefront port paths
  (below).

Wavefront ports after release 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``slack`` check of the hub's sign-off at SS (release-2 record) missed
setup by 13.6 ps on 33 of 9,436 endpoints. 31 of them were south output
registers behind ``wf_s_out_ready`` and two were west input registers behind
``wf_w_in_data[58]`` and ``[62]``. The worst path, from
``timing/func/SS/setup.rpt``::

   wf_s_out_ready (in)            input external delay 0.5500 at 1.0221
   input1686/Y   BUFx2            1.1561
   u_wavefront/_4150_/Y NOR2x1    1.2304   fanout 13
   u_wavefront/place8185/Y BUFx2  1.3071   fanout 24
   u_wavefront/_4198_/Y AO22x1    1.3551
   slack                         -0.0136 (VIOLATED)

The output stage formed ``out_free = ~out_valid | out_ready`` and used it as
the load enable of the 66-bit flit register of every port, so the
neighbour's ready, which arrives 550 ps into the cycle, drove 66 enable
multiplexers through a buffer tree. At each input, ``in_data`` passed the
skid register's select and then the main register's enable multiplexer,
whose select is the decision's pop.

We changed both stages and kept the hop at 4 cycles:

- Each port shows its flit from its own register, and the parent port loads
  the merged stream into that register and a second one in turn (the old
  skid register), read through a 2:1 multiplexer whose select is a register.
  Every flit register loads while it is empty. ``out_ready`` reaches only
  the valid flags, the selects and ``out_valid``. The write side follows
  from the stage's own state, so a new parent port starts in step.
- Each input holds two entry registers that load from the pins while empty,
  and a registered select gives the older one to the decision. ``in_valid``
  and the pop reach only the valid and select flops.

The interface specification describes both, states that the parent port
sends one flit a cycle while ready stays 1, and asks software to change the
parent port only between waves.

We have not run synthesis or layout of the hub for this change. To compare
the two versions we synthesised ``lbist_wavefront`` alone with Yosys and the
kit's LVT cells at SS, and repaired it with OpenROAD without placement
(ideal clock, no wires, port budgets 550/550 ps, 30 ps uncertainty). These
figures are estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2
     - now
   * - flip-flops reached from one ``out_ready``
     - 69 (the 66 flit bits among them)
     - 7 (valid and select)
   * - worst slack from ``out_ready``
     - 112.3 ps
     - 288.6 ps
   * - logic from ``in_data`` to its register
     - 73.4 ps, four cells
     - 26.2 ps, two cells
   * - worst slack from ``in_valid``
     - 340.9 ps
     - 313.4 ps
   * - worst slack to the output ports
     - 303.8 ps
     - 152.7 ps (the 2:1 multiplexer, with no port buffer)
   * - worst register-to-register slack
     - 28.9 ps (pop into the 66 enables of ``main_data``)
     - 75.7 ps (the repair's margin was 80 ps)
   * - flip-flops, cell area
     - 1,375, 785.1 um2
     - 1,391, 869.0 um2

The area grows by the 2:1 multiplexers on the 264 output bits and the 264
input bits, about 2% of the top's own cell area in the third run.

Checks after the change:

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - bench
     - ``signoff run signoff/lbist_hub.toml -j 8 --only lock,design,bench
       --out build/signoff/bench_hub``
     - PASS, 15 of 15 items; ``bench_wavefront_hop_cycles`` 4; 25.7 s of
       simulation
   * - mutants
     - ``signoff run signoff/lbist_hub.toml -j 8 --only mutants --out
       build/signoff/mutants_hub``
     - PASS, 29 of 30 and 17 of 20 in control; survivors 19, 93, 96 and 98,
       as in the survivor notes
   * - coverage
     - ``signoff run signoff/lbist_hub.toml -j 8 --only coverage --out
       build/signoff/coverage_hub``
     - PASS, lines 100% (1,261 of 1,261), branches 99.47% (566 of 569)
   * - four-state
     - ``bash scripts/xcheck.sh``
     - ``XCHECK PASS``, no control output unknown in 64 cycles after reset

The bench gained checks of the parent port under stalls in ``test=wave_cut``.
A packet sent back to back must leave one flit a cycle, two children go back
to back against a repeating ready pattern that drops right after a transfer,
and a random ready runs on another parent port with three children and a
flood port held at the opening. They pass on the release-2 RTL as well. We
broke a copy of the new stage once on purpose, with the parent using its own
register alone (no second register, registered load enable), and the bench
failed only the new check::

   fail run/test=wave_cut: BENCH FAIL a packet sent back to back leaves the
   parent port one flit a cycle (at 2521000)

The first draw of the mutants on the new RTL left mutant 8 alive
(``lbist_wf_input.sv`` line 92, entry 1 of input w never loaded), because
the bench had only ever dropped w's flits. The stall checks then moved their
second wave to parent e with children n, s and w. That bench failed
``wave_cut`` with ``wf port 2 output flit changed before ready``: the stage's
write pointer was a register of its own and kept its old value when the
parent port moved from n to e. The pointer now follows from the stage, and
the draw above catches mutant 8 in ``test=wave_cut``.

Not run: synthesis, layout and sign-off of the hub, ``gatesim``,
equivalence and flat timing. The hub's ``slack`` item in the pending list
keeps the release-2 figure until the next ``make signoff``.
