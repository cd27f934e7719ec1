Slice clock tree and routing
===========================

The placed slice (``SKEW_WINDOW`` 4, 97.20 um square, +63.7 ps at SS) is
taken through the clock tree, global and detailed routing and fill by four
new scripted stages, each restarting from the database of the stage before:
``make slice-cts`` (``cts.odb``), ``make slice-route`` (``grt.odb`` and
``route.odb``) and ``make slice-final`` (``final.odb``, ``final.def`` and
``final.gds``, streamed by KLayout with the platform's layer map and the
cells kept as instances). In this run the slice reached a saved global
route. Detailed routing converged too slowly to finish in the session and was
stopped. Setup is read at SS and hold at FF, with propagated clocks and
the SDC's derates, in the flow mode (scan enable and test mode free) for
repair and in the functional mode for the reports.

Clock tree
----------

The tree is built from LVT buffers (BUFx4 to BUFx12f, a BUFx12f root), with
the clock wire estimate on M5. The register files and the log RAM are taken
off the clock net for the build. Left on it, the tree builder gives them a
macro tree of their own, balanced apart from the flops, and in the first trial
their five pins (25 fF each) were hung on register leaves, which put them 30
to 40 ps behind the flops at SS. Each macro clock pin now gets a BUFx12f of
its own, fed from the net above the nearest register leaf, and the macros
land inside the spread of the flops.

We tried three sink clusterings. Clusters of up to 30 sinks within 60 um cut
the register tree from five levels to four and the median insertion by about
18 ps, but after global routing some leaf buffers sat 12 um from their
sinks, with 138 ps of slew at FF on M2 and M3 wires. Clusters within 20 um
gave 29 clock pins over 60 ps at SS. The tool's own clustering (20 sinks
within 50 um, 289 register leaves) kept every flop's clock slew under 60 ps
at SS after global routing (a register file pin, then fed by a BUFx4, read
69 ps), so
it is kept, at the cost of the extra level.

Insertion at SS, late derate, placement parasitics, from the clock port::

   sinks        count   arrival (ps)
   flops         4393   209 to 264, median 241
   macro pins       5   244 to 259
   clock gates      6    92 to 152

At FF the flops lie between 105 and about 150 ps. The slice's insertion is
thus about 240 ps at SS, above the 150 to 200 ps share that the 600 ps budget
gives it, and the skew among registers is 55 ps at SS against the 100 ps
target. The tree is five buffers deep to the plain flops and two, a clock
gate and three more to the gated ones.

After the tree the SDC is read again with ``::clock_tree_built`` set, so the
port budgets count from the mean register arrival, and timing is repaired:
no setup repair was needed, and 903 RVT hold buffers were added (2.4% of cell
area). Hold stood at -23.8 ps before that repair.

Global route
------------

The trial route of the placement used half of M2 and 11% of M5 at a flat
0.25 adjustment, and needed extra passes at the register files' pin edges.
We kept 0.30 on M2 for pin access and 0.25 on M3, and opened M4 and M5 (0.15
and 0.10), which pass over the macros. The route needed seven extra passes
and ends with no overflow::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        199795   104041      52.07%          0
   M3        301979   130370      43.17%          0
   M4        258653    79336      30.67%          0
   M5        250774    27161      10.83%          0

With routed parasitics setup fell from +40.6 to -46.0 ps and hold from +1.5
to -16.8 ps. Two causes stood out: the reset fanout (BUFx2 repeaters at 24
loads, 262 ps of slew) and clock leaves whose M2 and M3 wires are slower than
the M5 estimate of the tree step. Repair after global routing sized five
cells (four to SLVT) for setup. ``repair_timing -hold`` routed each new
buffer's nets again on its own and took minutes a buffer, so we stopped it.
The script now puts one RVT buffer ahead of every endpoint still under 3 ps
of hold at FF whose setup slack exceeds 60 ps, in rounds, with one
incremental route a round: 88 buffers in two rounds. After legalization and
the incremental route the worst setup path is -2.9 ps (``alive_q[441]`` to
``history_q[78]`` in the checker, the path that also bound placement) and
hold is -7.1 ps (``rst_n`` to ``u_sequencer/u_fail_count/partial_valid_q``)
with a TNS of -66.9 ps. Among the misses are the log RAM's address pins,
which the setup floor left out, and scan shift paths in ``u_regs``.

Routed clock leaves also widen the spread of the tree. At SS the latest flop
(``u_regs/data1_q[1]``) is now at 301 ps, 60 ps behind the median, and at FF
a ``u_regs`` flop at 122 ps faces a ``u_ring_stop`` flop at 195 ps. The leaves
around ``u_regs``, between the register files, are the ones to look at
first.

Detailed route
--------------

Detailed routing runs on M2 to M5 with 8 threads. The first pass left 11,484
markers, almost all on M2 and M3, and took 12 minutes. The second pass cut
them to 2,002 in 17 minutes and the third only to 1,815 in 12::

   Viol/Layer     M2    V2    M3    V3    M4    V4    M5
   eolKeepOut    687     0    68     0   134     0     6
   EOL           164     0    23     0    28     0     2
   Short          95     2    38     0    72     0     1
   Metal Spacing  38     0   212     0    55     0     2

We stopped it at the end of the session, in the fourth pass, so no
``route.odb`` exists. Wire length after the first pass was 204,451 um with
356,446 vias. The markers that remain are mostly end-of-line rules on M2, so
the next attempt should weigh a higher M2 adjustment against the overflow
that it brings at the register files' pin edges.

Results
-------

.. list-table:: Timing by stage, SS setup and FF hold, functional mode
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
     - RVT / SLVT cells
     - utilization
   * - placement (before)
     - +63.7
     - 0
     - +4.9
     - 0
     - 482 / 0
     - 52%
   * - clock tree
     - +40.6
     - 0
     - +1.5
     - 0
     - 1,385 / 0
     - 54%
   * - global route, before repair
     - -46.0
     - not read
     - -16.8
     - -221
     - 1,385 / 0
     - 54%
   * - global route, after repair
     - -2.9
     - -35.7
     - -7.1
     - -66.9
     - 1,473 / 4
     - 54%
   * - detailed route, third pass (stopped)
     - not read
     - not read
     - not read
     - not read
     - 1,473 / 4
     - 54%

The detailed route's 1,815 router markers after its third pass are the only
figure from that stage.

Not checked
-----------

- Detailed routing did not finish, so there is no ``route.odb``, ``final.odb``
  or ``final.gds``, and the fill stage, the GDS stream of the routed slice and
  the sign-off run (``signoff run signoff/lbist_slice.toml``) were not run.
  The stream script was tried on the placed DEF only (cells found, the
  register files and the log RAM kept as empty black boxes).
- Hold at FF after global routing still misses by up to 7.1 ps, and setup at
  SS by 2.9 ps. Neither was closed before detailed routing was started.
- Clock slew at TT, which sign-off holds to 60 ps, was not read. It was
  read at SS after global routing only (69 ps at a register file pin, flops
  under 60 ps, on the earlier macro hookup).
- ``final.tcl``, the extraction at the end of ``route_detail.tcl`` and the
  picture script for the routed GDS (``image_final.py``) have not run yet.
  The picture, ``runs/images/lbist_slice-route.png``, shows the database
  after global routing (cells, macros, pins and M5 straps), since no routed
  layout exists.
- The shift mode was not timed on its own. The flow times both modes in one.
- The insertion of about 240 ps at SS exceeds the slice's 150 to 200 ps share,
  and was not traded against depth any further.
