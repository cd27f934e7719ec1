Slice: first full sign-off run
==============================

``signoff run signoff/lbist_slice.toml -j 6 --record`` on the final slice
of the first full pass (routed database without the ECO, slice route
record). It took 31 minutes and ends::

   SIGNOFF OPEN lbist_slice (not signed off): 24 passed; open: gatesim, structure, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run without ``--record`` failed only on pending rows that no longer
had anything under them (the list still described a slice without a final
database) and on the record. The list was then rewritten from that run.

.. list-table:: Checks
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, size, design, bench, coverage, mutants, goals, equiv, rtl,
       structure's other five items, crossings, sdc, constrained, exceptions,
       clocks, corners, parasitics, placement, macros, grid, routing, power,
       ir, drc, lvs
   * - open
     - slack, electrical, structure, gatesim
   * - not applicable
     - frozen, rebuilt, antenna (no rules in the kit), levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, hold slack at FF
     - -37.8 ps, -9.1 ps (func); shift holds -9.1 ps at FF too
   * - clock latency, skew, port skew, clock slew
     - 214 ps, 84 ps, 49 ps, 50 ps (SS)
   * - power (workload, TT)
     - 12.63 mW, of which clock 3.36 mW and macros 3.60 mW
   * - IR drop
     - 0.51% (limit 0.75%)
   * - utilization, cell area
     - 53.8%, 4,158.6 um2
   * - wire length, vias, router markers
     - 203,647 um, 351,974, 0
   * - DRC
     - no marker in the judged rules (11,879 markers in 13 rules that stock
       blocks break too, which signoff does not judge)
   * - coverage, mutants
     - 100% of lines and branches; 29 of 30 and 17 of 20

What stays open
---------------

- **slack**: ``alive_q[441]`` to ``history_q[73]`` in the checker at SS, and
  ``u_regs`` scan shift paths at FF. The ECO that repairs both could not be
  routed.
- **electrical**: a TIELO cell in ``u_checker`` drives 258 buffers that
  carry constant bits (1.48 ns of slew against 0.32 ns), because the
  floorplan stage runs no ``repair_tie_fanout``; and 43 ports, among them
  ``ring_in``, meet logic without an input buffer, because the slice flow
  runs no ``buffer_ports``. Both need the slice flow to run again from the
  floorplan.
- **structure**: ``test_mode`` is an input of the slice that nothing inside
  reads.
- **gatesim**: with random or all-ones start values the bench fails in the
  top's RTL around the slice: the wavefront sends a flit marked first inside
  a packet, holds a parent port, and the AXI outputs are still 1 eight cycles
  into a reset from all ones. The wavefront's ``hold_timer`` has no reset,
  and the AXI reset reaches the engine's outputs only after the pin and
  fan-out stages and the divided clock. Both need an RTL change, which the
  freeze allows on this report.

Not checked
-----------

- The gate-level runs of the final netlist were not reached, since those of
  the synthesized netlist failed first.
