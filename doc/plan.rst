fossa-LBIST hub: plan
=====================

The hub tests and diagnoses the reticle-boundary links of one reticle of the
wafer-scale processor. There is one hub per reticle, 84 on the wafer. Eight
copies of one hardened partition, ``lbist_slice``, each drive and check one
128-wire link window. The top level, ``lbist_hub``, configures the slices
over a result ring, keeps their results in a 1,280-bit defect summary, tests
the reticle's tile SRAMs with March C-, passes the summary across the wafer
with the wavefront merge, and hosts one register stage of the fabric's
north-south mesh link. The ports, registers and packet formats are specified
in the interface note, which is the reference for verification.

The kit is ASAP7. Timing is signed off at the slow corner SS (0.63 V, 100 C)
and the fast corner FF, with 5% OCV.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - levels
     - ``lbist_hub`` (top), ``lbist_slice`` (partition, eight copies)
   * - clocks
     - ``clk`` (port ``clk``), ``axi_clk`` (``clk`` divided by 2, generated
       in the hub); 1.1 GHz and 550 MHz from release 2.0, 1.0 GHz and
       500 MHz before
   * - modes
     - ``func`` (``test_mode`` = 0, ``scan_en`` = 0), ``shift``
       (``test_mode`` = 1, ``scan_en`` = 1, ``clk`` at 100 MHz)
   * - resets
     - ``rst_n`` (core), ``s_axi_aresetn`` (AXI), both synchronous and active
       low
   * - sizing parameter
     - ``SKEW_WINDOW``, planned 8, accepted 4 to 12

Slice
-----

Data flows from the outer edge inward. The link pins sit on the outer edge,
the generator and checker behind them, the error picker in the middle and the
histogram banks on the spine side.

- The generator drives ``link_tx`` from a register: training frames, the six
  maximum-aggressor classes, walking one and PRBS31.
- The checker registers ``link_rx``, anchors its timeline on the first
  training mark of any wire, keeps ``SKEW_WINDOW`` expected words and one
  alive bit per wire and delay, and locks each wire to its lowest surviving
  delay. After the far start every aligned wire compares at its own delay.
- The error picker collects mismatches in a 128-bit pending register and
  retires one even and one odd wire a cycle through two round-robin pointers.
- The histogram updater does one read-modify-write a cycle in each bank,
  with forwarding from the writes in flight, so it never stalls.
- The first-fail log writes one 28-bit entry per failing cycle, up to 64.
- The sequencer steps through the eight link groups (clear, training, start
  frame, classes with gaps, drain, record), in run or pause mode.
- The ring stop passes, takes and inserts ring words and decodes the slice
  registers.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - per slice
     - size (um)
   * - histogram banks 0 and 1
     - ``fakeregfile_128x64`` (two-port, per-bit write mask)
     - 2
     - 8.36 x 33.60
   * - first-fail log
     - ``fakeram7_64x28`` (single port)
     - 1
     - 14.63 x 6.00

That is three macros a slice and 24 in the hub. Both views are typical-only,
so they carry a 10% delay derate in every mode and corner, and the project
writes their simulation models. The banks' read clock and write clock are
both tied to ``clk``.

Bank b holds the wires with ``wire[0]`` = b, at address ``{class[2],
wire[6:1]}``, and the 16-bit lane within the 64-bit word is ``class[1:0]``.
So an event touches one lane, and its write carries only that lane's 16 mask
bits.

Size
~~~~

The plan's count for ``SKEW_WINDOW`` = 8 is about 20,000 logic cells and
4,000 flops: 1,024 of expected history, 1,024 alive bits, 384 of locked
delays, 640 of port, pending and sticky registers, 500 in the histogram
pipeline and log, and 400 in the generator, sequencer and ring. The history
and the alive bits grow as 2 x 128 x ``SKEW_WINDOW``, so the window moves the
slice's size most. Throughput does not depend on it. The first synthesis at
8 and 12 gives the real counts (see the run records), and the window is set
to come nearest 24,000 cells a slice.

Top
---

- Reset registers: each reset is registered at its pin and fanned out through
  one more stage. The slices get their ``rst_n`` copy through a register for
  each half of the die and one for each slice, both fed from the pin
  register.
- Clock divider ``lbist_clkdiv``: an ICG on ``clk`` whose enable toggles every
  cycle gives ``axi_clk``. It is never held by a reset, so ``axi_clk`` keeps
  running through either reset alone, and ``test_mode`` holds it open in
  ``shift``.
- AXI4-Lite slave on ``axi_clk``, with the register file in the core domain.
  The two sides meet through a level request and acknowledge, so every path
  between them is an ordinary single-cycle path of ``clk``. The core takes
  the request into registers of its own, beside the register file and the
  summary, before it decodes it.
- Ring head and tail: slice registers are reached over the ring, one AXI
  transfer at a time.
- March C- sequencer on the tagged tile bus, with at most 8 reads
  outstanding.
- Defect summary: 64 records of 20 bits in flops.
- Wavefront merge: four ports of 64-bit flits with ``first`` and ``last``,
  hop latency 4 cycles (input, decision, merge and output registers).
- Corridor registers: one plain register per direction on the 160-bit mesh
  link, with no reset and no enable.

The top's own logic is planned at about 16,000 cells, of which the summary
(1,280 flops) and the wavefront's port and merge registers (about 1,100
flops) are the largest parts.

Planned and synthesized sizes
-----------------------------

The plan counted about 24,000 cells a slice at ``SKEW_WINDOW`` = 8 and
16,000 for the top's own logic, so about 208,000 cells in the hub. The
window was set to 4 after the trial syntheses. The counts below are those
of the synthesized netlists in the ``release-6`` build (release 1.0,
``make signoff``):
the slice's ``synth_stat.txt`` per unit (``flow/lbist_slice/unit_stat.tcl``)
and the hub's ``reports/synth_units.txt`` (``flow/lbist_hub/synth_report.tcl``).
They are taken before scan, the clock trees and repair.

.. list-table:: Sizes, ``release-6`` synthesis
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
     - synthesized flops
   * - ``lbist_slice``, one copy (``SKEW_WINDOW`` = 4)
     - 24,000
     - 29,447, of which 3 macros (+23%)
     - 4,388
   * - ``lbist_hub``, the top's own logic
     - 16,000
     - 22,482 (+41%)
     - 4,034 and the divider's clock gate
   * - hub in all, eight slices and the top
     - 208,000
     - 258,058, of which 24 macros (+24%)
     - 39,138

The plan counted the slice's flops by function. Scaled to a window of 4 by
its own rule (history and alive bits 128 x ``SKEW_WINDOW`` each, locked
delays 128 x log2 ``SKEW_WINDOW``), that count is 2,820 flops, against 4,388
synthesized. The plan did not count combinational cells per unit, so the
units below are compared by flops, and by cells where the plan gave a total.

.. list-table:: Slice units, ``release-6`` synthesis (``SKEW_WINDOW`` = 4; the same counts as ``release-2``)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - plan's flops
   * - ``u_checker`` with ``u_expected`` and ``u_votes``
     - 17,077
     - 2,728
     - 1,280 (history, alive bits, locked delays) and ``link_rx``'s 128
   * - ``u_picker`` with both halves and ``u_drop_counter``
     - 3,889
     - 641
     - the rest of the 640 of port, pending and sticky registers
   * - ``u_regs``
     - 2,426
     - 120
     - not counted
   * - ``u_sequencer`` with ``u_fail_count`` and ``u_transmit``
     - 2,540
     - 281
     - 400 with the ring stop
   * - ``u_ring_stop``
     - 550
     - 130
     -
   * - ``u_log``
     - 1,734
     - 226
     - 500 with the updaters
   * - ``g_bank[0..1].u_updater``
     - 1,224
     - 262
     -
   * - slice top level
     - 7
     - 0
     -
   * - total
     - 29,447
     - 4,388
     - 2,820

.. list-table:: Top units, ``release-6`` synthesis
   :header-rows: 1

   * - unit
     - cells
     - flops
     - plan
   * - ``u_summary``
     - 8,304
     - 1,365
     - 1,280 record flops
   * - ``u_wavefront``
     - 7,604
     - 1,391
     - about 1,100 port and merge flops
   * - ``u_march``
     - 4,003
     - 628
     -
   * - ``u_regs``
     - 1,057
     - 143
     -
   * - ``u_corridor``
     - 640
     - 320
     - 320
   * - ``u_axi``
     - 533
     - 95
     -
   * - ``u_ring``
     - 304
     - 79
     -
   * - ``u_reset``, ``u_clkdiv`` and the top level
     - 37
     - 14 (one of them the clock gate)
     -
   * - total
     - 22,482
     - 4,035
     - 16,000 cells

These units grew beyond the estimate:

- The checker is the slice's excess. Its flops are about twice the plan's
  count, and its combinational logic (about 14,300 cells beyond its flops)
  was not in the plan's count, which scaled with the flops alone.
- The picker holds 641 flops where the plan's pending and sticky registers
  came to about 260. Each half keeps a 64-bit pointer mask and a 64-bit
  merge register beside its 64 pending bits, and the dropped-event counter
  keeps 115 flops of partial counts.
- The slice's register decode (``u_regs``, 2,426 cells) was not counted.
- At the top, the summary is 8,304 cells on its 1,365 flops, because of its
  two read ports into the 1,280 record flops, and the wavefront has 1,391
  flops against about 1,100 planned. Since ``release-2`` the wavefront grew
  by 858 cells and 16 flops with the change to its output and input stages
  that took the neighbour's ready off the flit registers' enables (the RTL
  freeze record).

The histogram pipeline and log (488 flops against 500) and the generator,
sequencer and ring (411 flops against 400) are at the estimate. Every level
stays within the ceilings of its limits file (48,000 cells a slice, 32,000 at
the top).

Clocking
--------

``clk`` enters at the centre of the west edge. A trunk on M6 runs along the
spine to the die centre, which is the H-tree root. Level 1 runs on M6 to the
centres of the two halves, level 2 on M6 to the four column centres, and
short M7 drops reach the eight slice clock pins on the spine edges. Every
root-to-tap path has the same length, layers and buffers. The buffers are
placed by script from the floorplan, and one script rebuilds the tree and
reports insertion and tap spread per slice.

The top's own registers hang on a tree from the root, balanced to the tap
arrival plus the slice's internal insertion, so that paths between the top and
a slice see the same clock as paths between slices.

As built (``flow/lbist_hub/htree.tcl``), every stage is a BUFx12f on the
spine's centre line, placed on the nearest free site and fixed:

- a trunk buffer at the west edge and a repeater halfway to the die centre;
- the root at the die centre;
- in each half, a repeater halfway along the arm and the half buffer at the
  midpoint between the half's two columns;
- a column buffer under each column of slices;
- one tap a slice, a row above or below its column buffer, driving the
  slice's ``clk`` pin.

The tree's nets carry a rule of double width and spacing on M6 and M7, and
the router gives every net that drives a clock buffer the range M6 to M7.
The taps' drops to the slice pins are leaf nets, which the router routes in
the signal range. ``htree_top``, a buffer beside the root, feeds the top's
own tree, which the tree builder makes below it. Delay buffers ahead of it
bring the top's mean register arrival at SS to the mean tap arrival plus the
slice's mean insertion, which the slice's abstract step records for each
corner.

.. list-table:: Clock targets and estimates
   :header-rows: 1

   * - figure
     - target
     - estimate
   * - insertion, pin to slice register
     - at most 600 ps
     - about 200 ps to the tap and 150 to 200 ps inside a slice
   * - skew
     - 100 ps
     -
   * - tap arrival spread across slices
     - 15 ps
     -
   * - setup and hold uncertainty
     - 30 ps and 8 ps
     -

Ring hops and scan stitching cross H-tree branches. S1 to S2 and S5 to S6
share only the root, so their uncommon clock path is about 330 ps, and 5%
OCV on both sides costs about 2 x 0.05 x 330 = 33 ps of hold margin at the
fast corner. The slice therefore budgets a minimum output delay on
``ring_out``, so that hold on the ring is fixed inside the partition, the
same in every copy.

``axi_clk`` is the ICG output, a generated clock of ``clk`` divided by two on
the core tree. AXI ports are timed against it with 900 ps of budget each way.

Floorplan
---------

The die is a 2:1 rectangle. Slices sit in two rows of four: S0 to S3 west to
east in the top row (R0), and S4 to S7 east to west in the bottom row (R180).
R180 keeps each slice's link pins on the outer edge and its spine edge
inward, and puts ``ring_in`` and ``ring_out`` where the ring order needs them.
The ring runs from the head at the west end of the spine through S0 to S3,
down across the spine at the east end, through S4 to S7, and back to the tail
at the west end.

Slice outline
~~~~~~~~~~~~~

With 20,000 logic cells at 0.1 um2, 4,000 scan flops at 0.36 um2, 10% growth
from the tree and repair, and 650 um2 of macros, the slice needs

  (2,000 + 1,440) x 1.1 + 650 = 4,434 um2 of cells and macros,

and at 52% utilization a core of about 8,530 um2, a square of about 92 um.
This estimate is replaced by the synthesized area at RTL freeze.

The two banks stand on the spine edge, flush with it, with their pin edges
facing each other across the updater (bank 0 MY, bank 1 R0), and the log RAM
beside bank 1. ``clk`` is at the centre of the spine edge.

Die
~~~

Channels between slices in a half are 10 um (at most 12 um). The corridor
between S1 and S2 (and S6 and S5) carries the 320 mesh wires and the 264
wavefront N and S wires north to south on M5 and M7. At the pitches of
0.048 um (M5) and 0.064 um (M7), 292 wires a layer need 14 um of M5 or
19 um of M7 at full use. At half the tracks usable beside the H-tree trunk
and the straps, that is about 40 um.

  width = 4 x 92 + 2 x 10 + 40 + 2 x 4 = 436 um, height = 218 um,

which leaves a spine of 218 - 2 x 92 - 2 x 4 = 26 um. The outline is fixed
at RTL freeze from the synthesized slice area.

Along the spine, west to east: pins and reset registers, the AXI slave and
registers, the March sequencer, ring head and tail, and configuration logic;
at the centre the corridor registers, the summary and the wavefront merge;
at the east end the ``wf_e`` input and output registers.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layers
   * - ``link<i>_*`` for S0 to S3, S4 to S7
     - north over the slice, south over the slice
     - M5, M7
   * - ``mesh_*``
     - north and south, in the corridor
     - M5, M7
   * - ``wf_n_*``, ``wf_s_*``
     - north and south, beside the corridor
     - M5, M7
   * - ``wf_e_*``, ``wf_w_*``
     - east and west, at the spine ends
     - M6
   * - ``s_axi_*``, ``tile_*``, ``clk``, ``rst_n``, ``axi_clk_phase``,
       ``irq``, ``scan_*``, ``test_mode``
     - west, ``clk`` at the centre
     - M6

The north edge holds about 1,500 pins on 436 um, the south edge the same.

Port budgets
------------

.. list-table:: Top budgets (``func``), in and out
   :header-rows: 1

   * - ports
     - clock
     - budget (ps)
   * - ``link*``
     - ``clk``
     - 350 / 350
   * - ``wf_*``
     - ``clk``
     - 550 / 550
   * - ``mesh_*``
     - ``clk``
     - 500 / 500
   * - ``tile_*``
     - ``clk``
     - 500 / 500
   * - ``s_axi_*``
     - ``axi_clk``
     - 900 / 900
   * - all others
     - ``clk``
     - 500 / 500

In ``shift`` every port is held to 30% of the 10 ns period each way. Port
drivers are ``BUFx4_ASAP7_75t_R`` and loads 10 fF. Budgets count from the
mean clock arrival at the registers.

The slice's own budgets follow from these and from the wire lengths of the
floorplan. They are set in the slice's sign-off configuration and derived in
the integration notes.

Power
-----

The slice grid ends on M5, with its pins there. The register files have M4
supply stripes across their full width and get M5 straps across them. The
top adds M6 and M7 straps over the slices down to their M5 pins, and M8 and
M9 as the main grid. The hub is fed from bumps on a 50 um pitch on each rail,
given to sign-off as source points on the M9 straps.

The 3% static drop is shared as 0.75% in the slice and 2.25% at the top. The
drop is judged at 1.5 mW for each bank and 0.6 mW for each log RAM. The
kit's macro views carry about 5.5 mW of clock-pin internal power per bank at
1 GHz, so the flow writes a view of each macro at build time with the same
arcs and no internal power, and sign-off reads that view.

Top grid
~~~~~~~~

Sign-off judges the drop at 0.7 V, so the top has 15.75 mV. The hub's third
run (release-2) read 117.3 mW at sign-off, of which each slice draws
12.65 mW and the top's own cells 16.1 mW, so the hub takes 168 mA.

The bumps form a checkerboard: VDD at (25 + 50i, 25 + 50j) um and VSS half a
pitch off each way. On the 228.42 um height five VDD rows fit (y 25 to 225)
and four VSS rows (y 50 to 200), and with a 50 um checkerboard one rail always
gets four rows on this height. So there are 45 VDD bumps and 36 VSS bumps,
and a VSS bump carries 4.7 mA against 3.7 mA for a VDD bump. We size the grid
for VSS.

A bump's current spreads through the M8 and M9 mesh to the area around it,
a 50 um square. For an orthogonal pair of layers with straps of width w on
a pitch p a rail, the mesh acts as a sheet of R = 0.401 p / w ohms a square,
and a point source of current I that feeds a disc of radius r, uniformly
loaded, drops

.. math::

   \Delta V = \frac{I R}{2 \pi} \left( \ln \frac{r}{r_0} - \frac{1}{2} \right)

from the source of radius r0 to the rim. With I = 4.7 mA, r = 30.5 um (a
VSS bump's 2,900 um2) and r0 = 0.8 um (sign-off's 1.6 um source square),
the bracket is 3.1:

- 1.6 um straps on a 25 um pitch, as in the first three runs, give
  R = 6.3 ohms and 14.7 mV, nearly the whole budget before any current has
  left M8.
- M8 and M9 carry no signals, so they can be as dense as the rules allow.
  The widest strap is 2 um (M9.W.5), and straps 1 um or wider need 1 um of
  space. Pairs of 1.9 um straps with 1.1 um spaces on a 6 um pitch give
  R = 1.27 ohms and 3.0 mV.

The rest of the budget is for M7 and below: the top's M5, M6 and M7 straps
over the spine and the slice grid's M6 and M7 straps down to the slices' M5
pins. The cuts are sized so that no via array adds more than a fraction of a
millivolt. Each M8 and M9 crossing has a 6 by 6 array of V8 (6.3 ohms a
cut, so 0.18 ohms), and there are over 2,000 crossings a rail.

The slice grid's halo is one row (0.27 um). With the earlier 1.08 um halo,
the top's M5 straps ended short of the spine's last row rail under the north
slices, pdngen dropped that rail's 176 vias to M5 (PDN-0195), and the hub's
third run read up to 20.3 mV in the spine's edge rows at sign-off.

How sign-off feeds a slice matters too. Its IR step gives each slice's whole
power to the slice instance, and the solver puts an instance's current on
one node. Its voltage file lists each slice once, at a point near the
slice's centre (u_slice7 at 53.7, 52.6 um). So each slice's 18 mA enters the
top grid at a single node instead of through its M5 pins across the slice's
area. In the hub's third run this node was the worst point of both rails.

``make hub-ir-estimate`` runs the solver on the placed hub with each slice at
its sign-off power and the top's power spread over its cells by area, and
the bumps placed as sign-off places them. On the same placement it read:

=============================  ========  ========  ============  ============
Grid                           VDD (mV)  VSS (mV)  VDD slices    VSS slices
=============================  ========  ========  ============  ============
1.6 um on 25 um, 1.08 um halo  32.4      31.1      20.1 to 26.8  18.2 to 31.1
1.9 um on 6 um, one-row halo   11.1      12.3      9.8 to 11.1   8.8 to 12.3
=============================  ========  ========  ============  ============

The first row is the placement of release-2 (commit f1eec74), the second the
same netlist and placement with this grid (hub run 4). Sign-off's own figures
on the routed hub of release-2 were 24.4 mV and 28.6 mV, so the estimate is
close on VSS and reads the spine's south rows 8 mV higher on VDD.
With the new grid the worst point on both rails is a slice's single node.

Speed grade: 1.1 GHz
--------------------

Release 2.0 runs the same hub at a faster core clock. Both levels are
implemented again, and the function is release 1.1's.

.. list-table::
   :header-rows: 1

   * - clock
     - release 1.x
     - release 2.0
   * - ``clk`` (``func``)
     - 1.000 ns
     - 0.909 ns
   * - ``axi_clk`` (``func``)
     - 2.000 ns
     - 1.818 ns
   * - ``clk`` (``shift``)
     - 10 ns
     - 10 ns

Every other target stays, and the top's port budgets stay as absolute delays,
since they are the neighbours' and the tile bus's timing. A port path inside
the hub therefore loses all 91 ps: of 909 ps less 30 ps of uncertainty, a
link path keeps 529 ps, a wavefront path 329 ps, a mesh or tile path 379 ps,
and an AXI path 888 ps of its 1,818 ps.

Sign-off holds each port register's clock arrival within 5% of the period
of the mean arrival, 45.4 ps at 0.909 ns (50 ps before). The clock tree
stage of each level reports that spread.

Slice budgets at 0.909 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's budgets were split for a 1,000 ps cycle. They are split again
for 909 ps, each part keeping the time that its own path needs, so that the
91 ps come off the side with room to give.

.. list-table::
   :header-rows: 1

   * - ports
     - input max / min (ps)
     - output max / min (ps)
     - left inside the slice (ps)
   * - ``link_rx``, ``link_tx``, ``link_group``
     - 370 / 0
     - 370 / 0
     - 509 (was 600)
   * - ``ring_in``
     - 370 / 12
     -
     - 509, the receiver
   * - ``ring_out``
     -
     - 609 / -60 (was 700 / -60)
     - 270, the sender
   * - ``rst_n``
     - 150 / 0
     -
     - 729 (was 820)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 500 / 0
     - 500 / 0
     - 379 (was 470)

- Link ports keep 370 ps, the top's absolute 350 ps plus about 20 ps for the
  band between the die edge and the slice. Both ends are registers at the
  slice's pins, so the slice gives up the 91 ps.
- A ring hop has one cycle from the sender's register to the receiver's. At
  1,000 ps the sender had 270 ps, the top 100 ps and the receiver 600 ps,
  less 30 ps of uncertainty. The sender's 270 ps holds its clock to output
  (about 65 ps at SS), the hold buffers of its negative minimum (about
  100 ps) and its wire to the pin, none of which shrink with the period. The
  top's 100 ps is the S3 to S4 hop down the east end. So the sender and the
  top keep their time, and the receiver takes the cut: ``ring_in`` stays at
  270 + 100 = 370 ps, and ``ring_out`` becomes 909 - 30 - 270 = 609 ps, which
  leaves the receiver 909 - 30 - 370 = 509 ps. The sender's path keeps its
  hold buffers, so it is neither sized up nor swapped to SLVT. The minimums
  follow from hold alone and stay as they were (see Clocking).
- ``rst_n`` keeps 150 ps for the top's reset register beside the slice pin
  (about 65 ps clock to output and 20 um with one buffer). The slice's reset
  tree takes the rest.
- The scan and test ports keep the top's 500 ps for its other ports. In
  ``func`` the scan enable and the test mode are constant, and the scan ports
  meet only chain ends.

In ``shift`` every slice port keeps 3,500 ps each way.

Slice outline
~~~~~~~~~~~~~

The outline is frozen, so the slice floorplan takes the frozen core,
95.04 um square, as a fixed figure and no longer derives it from synthesis.
At 52% the core side lies on a 2.16 um grid, so the utilization of the
placed slice may lie within half a grid step of the target, from 50.8% to
53.2%. Release 1.0 placed at 51.5%, which leaves about 150 um2 for the
faster clock's growth in synthesis and in placement repair together. The
floorplan prints the synthesized share and the target check reads the
placed one at each run.

Flow at 0.909 ns
~~~~~~~~~~~~~~~~

- Port registers are placed at their pins by script after global placement
  (``flow/common/pins.tcl``), ahead of legalization. The slice moves every
  port register alone. The hub moves each wavefront port's registers with
  the cells between them and the pins, three gates deep, which reaches the
  slot and spare registers behind each flit output's select and the ready
  select, and the mesh registers alone; a moved register's hold mux (the
  gate or two that feed its output back to its input) goes with it, so that
  only new data crosses the spine.
- At the hub's west end the AXI, tile and status pins and the west
  wavefront pins share the spine's 26 um mouth. There the AXI, tile and
  status registers and the west wavefront inputs stay where the placer puts
  them: their paths met unmoved by 13 ps and more, and moved they took the
  nets through the spine near the west edge from 313 to 865 and overflowed
  global route (run records ``grade-1`` and ``grade-2``). This is a
  departure from placing every port register at its pin; their clock
  arrivals are still held within the 5% band (R18).
- Setup repair at placement first sizes and buffers in LVT, then opens SLVT
  for what is left, which should be paths within 10% of the period. Each
  step prints its SLVT share against a working budget of 10% of cells per
  level, well under the 25% bar, so that leakage and hold stay in hand.
- Hold repair stays RVT.
- The hub's stages estimate signal wires at 1.2 times the platform's
  capacitance and 1.1 times its resistance, and every global route assigns
  layers by resistance, so that the long spine nets of critical paths take
  M6 and M7. With the platform's figures and the router's own layers, the
  routed hub of ``hub-route-29`` lost about 75 ps from global route to
  extraction (run record ``hub-reset-alone-1``).

Vt and flow
-----------

LVT is the main Vt (flops and clock buffers). RVT is loaded for port drivers
and hold buffers, and SLVT is used on critical paths, at most 25% of cells.
Synthesis is ORFS at the slow corner with the hierarchy kept. Everything
after synthesis is the project's own Tcl: floorplan, power grid, placement,
scan stitching, the H-tree and clock trees, routing, ECO, abstract (LEF and
one Liberty view a corner, each in its own session) and assembly. The slice is
run whole first, then the top. Flat timing across both levels uses both
netlists and each copy's SPEF.

Scan
----

Full scan in both modes' netlists: four chains of about 1,000 flops in each
slice, and eight chains at the top that thread the slices' chains. Every
clock gate has its test enable on ``scan_en``, except the divider's, which
``test_mode`` holds open. A lockup latch sits wherever a chain passes from one
clock branch to another.

Top chain c runs from ``scan_in[c]`` on the west edge eastward through about
490 of the top's flops near the column of ``u_slice<c>``, then through a
lockup latch on the top's tree, the slice's four chains in order, a lockup
latch on the slice's tap, and 16 more top flops back to ``scan_out[c]``. The
top flops are dealt to the chains in four bands of equal count west to east,
each cut into a north half (the top-row slice) and a south half. The last
top flops keep the slice's scan output, which leaves the slice late, off the
long wire to the west edge.
