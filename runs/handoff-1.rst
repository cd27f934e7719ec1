Hand-off views from release-2
=============================

We ran ``make handoff HANDOFF_FROM=<release-2 build> HANDOFF_RUN=release-2``
into a build folder of our own, at 4 threads with two OpenROAD sessions at a
time (8 minutes), then ``make handoff-check`` (4 minutes) and ``make
handoff-check-bad`` (6 minutes). No level was rebuilt: the hand-off rules run
in a make of their own that reads only the final files.

Views
-----

Every Liberty view and both LEFs came out byte for byte as the ones that
``release-2`` wrote itself (``cmp`` against the run's ``abstract/`` and
``handoff/`` folders). The hub's ``final.gds`` already held the slices'
layout, so it is copied as it is: its ``lbist_slice`` cell has 343,044
shapes and 545,289 instances, as the slice's own stream has.

SDC
---

The first generated SDCs folded each reference register's arrival into the
port delays as plain numbers, with a corner to be named before reading. Read
in ``sta`` against the project's SDC in OpenROAD, the ``clk`` ports matched,
but two mistakes showed:

- The output delays had the arrival added where it must be taken off. The
  slice read -431.0 ps of setup at ``ring_out[15]`` against +7.2 ps.
- OpenSTA adds a generated clock's source latency to the ports that count
  from it. Every ``axi_clk`` port read 406.6 ps off at SS (354.0 ps for
  hold, after reconvergence), and the hub's hold at ``s_axi_rdata[20]`` read
  -247.5 ps against +106.5 ps::

     0.0    0.0   clock axi_clk (rise edge)
   406.6  406.6   clock network delay (propagated)
     8.0  414.6   clock uncertainty
   -52.6  362.0   clock reconvergence pessimism
   403.0  765.0   output external delay
          765.0   data required time
        -517.5   data arrival time
        -247.5   slack (VIOLATED)

The SDCs now keep every budget as a number with its clock and the register
that ``at_mean_arrival`` picked at SS (``-reference_pin``), and state that
register's arrivals at SS, TT and FF in a table.

.. list-table:: Worst slacks, project SDC in OpenROAD against hand-off SDC in ``sta`` (ps)
   :header-rows: 1

   * - level, mode, corner
     - project SDC, setup / hold
     - hand-off SDC, setup / hold
   * - slice ``func`` SS
     - +7.2 / +17.9
     - +7.2 / +17.9
   * - slice ``shift`` SS
     - +5,649.9 / +24.2
     - +5,649.9 / +24.2
   * - slice ``func`` FF
     - +142.6 / +5.5
     - +143.3 / +5.9
   * - hub ``func`` SS
     - -13.6 / +22.3
     - -13.6 / +22.3
   * - hub ``shift`` SS
     - +4,531.1 / -351.6
     - +4,531.1 / -351.6
   * - hub ``func`` FF
     - +124.0 / -0.6
     - +121.8 / -0.4

At FF the SS register arrives up to 2.5 ps later than the FF session's own
pick, which accounts for the FF differences. The hub's ``shift`` hold of
-351.6 ps is OpenSTA's reading of the held-open divider gate, in both forms;
sign-off reads +22.3 ps.

Check and bad inputs
--------------------

``make handoff-check`` passed at both levels. ``make handoff-check-bad``
failed the check on each of its four scratch copies, as it must:

- an empty SPEF (``FAIL parasitics lbist_slice.spef: ... is empty``);
- the SPEF cut after its first 100 nets, which reads without an error
  (``FAIL parasitics: 32015 drivers unannotated``, of 32,117 nets);
- the TT Liberty view cut in half (``FAIL timing view lbist_slice_tt.lib``,
  unterminated string constant at line 4780);
- the GDS cut to 1 MB (``Unexpected end-of-file``).

In an earlier version of the target the SPEF was cut to a fifth of its
bytes, and ``read_spef`` stopped on a syntax error, so the count of nets
without parasitics was never reached. The cut now falls at the end of a net.

Not run: the check at TT, the FF comparison in ``shift``, and any read of the
views by a chip-level flow.
