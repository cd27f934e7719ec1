Slice clock tree and routing
============================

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

Detailed routing runs on M2 to M5 with 8 threads. In the first session the
run was stopped in its fourth pass at 1,815 markers. Run again from the same
global route, it went on to converge::

   pass        0       1      2     3    4    5    6    7   ...  last
   markers 11,484  2,002  1,815   154   20   19   19    5        0

The first three passes took 50 minutes and the whole route 84 minutes
(``route.log``: cpu 7:57:09, elapsed 1:23:59, peak 12.0 GB). The last markers
sat at the register files' M4 pin edges and in the M3 and M4 gaps next to
the supply straps between the banks. Wire length is 203,647 um with 351,974
vias.

Read with the extracted parasitics of the routed slice, timing fell well
below the global route's estimate::

   eco: routed: setup WNS -37.8 ps, TNS -1527.3 ps at SS; hold WNS -9.1 ps, TNS -88.0 ps at FF

The worst setup path is the checker's ``alive_q[441]`` to ``history_q[73]``
again, now with 165 ps on one AND4x1 driving 13 fF of routed wire.

ECO
---

``make slice-eco`` reads the routed slice and its SPEF, repairs setup (SLVT
allowed) and hold (RVT buffers) and routes again only the nets whose pins
changed or moved. Before the wires are rerouted the repair gives::

   eco: after repair, 177 nets rerouted: setup WNS 4.9 ps, TNS 0.0 ps at SS; hold WNS 4.1 ps, TNS 0.0 ps at FF

The first two attempts stopped in the router's third pass with DRT-1231 on
``u_picker/wire_fail[37]`` and then ``wire_fail[5]``: an SI pin with no
access point. Both flops had a new hold buffer beside them. We now lock
every cell that the repair left alone while the new ones are legalized, and
give the new ones a free site on each side. The script also reroutes the
nets of a pin that the router names in DRT-1231 and tries again.

With the cells locked and the sites kept clear, the third attempt stopped in
the same way on ``wire_fail[37]``, whose neighbours had not moved: the
router cannot reach that pin once the rest of the slice is routed, although
it reached it in the full route. We stopped there. The final slice of this
pass (``make slice-final SLICE_FINAL_FROM=route``) is therefore the routed
database without the ECO, and sign-off sees its misses (setup -37.8 ps at
SS, hold -9.1 ps at FF). Two ways remain open: running ``pin_access`` again
before the ECO's route, and more margin in the global-route repair, so that
the routed slice needs no ECO.

Final stage
-----------

Fill needs fillers of every Vt whose cells sit in the rows: with the L
fillers alone, ``filler_placement`` stopped with DPL-0050 (no fillers for
the RVT implant of the hold buffers). With all three it placed 141,953
fillers. The final stage writes ``final.odb``, ``final.def``, ``final.v``
and ``final.spef``, and KLayout streams ``final.gds`` with the kit's cell
layouts; the register files and the log RAM are black boxes.

.. image:: images/lbist_slice-route.png
   :width: 60%

The picture shows M3 (green), M4 (red) and M5 (blue) with the supply
straps, over the two register files and the log RAM on the spine edge
(black). M4 is densest over the updaters between the banks, where most of
the slice's wires meet.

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
   * - placement
     - +63.7
     - 0
     - +4.9
     - 0
     - 482 / 0
   * - clock tree
     - +40.6
     - 0
     - +1.5
     - 0
     - 1,385 / 0
   * - global route, after repair
     - -2.9
     - -35.7
     - -7.1
     - -66.9
     - 1,473 / 4
   * - detailed route, extracted
     - -37.8
     - -1,527.3
     - -9.1
     - -88.0
     - 1,473 / 4
   * - ECO repair, before its reroute (never routed)
     - +4.9
     - 0
     - +4.1
     - 0
     - not read

The final slice is the detailed route row. Its first full sign-off run is
recorded in ``runs/lbist_slice-signoff-1.rst``.

Not checked
-----------

- The ECO's result was never routed, so its figures rest on the routed
  parasitics of the nets it did not touch and estimates for the rest.
- Whether ``pin_access`` before the ECO's route avoids DRT-1231 was not
  tried.
