Integration notes
=================

``lbist_hub`` is delivered as one hard block of 456.84 um x 228.42 um. It
holds eight copies of the hardened partition ``lbist_slice`` (97.20 um
square) in two rows of four around the spine, with the mesh corridor down
the middle. The hub routes signals on M1 to M7 and uses M8 and M9 for power,
with its supply pins on the M9 straps. The ports and registers are specified
in the interface note, and the floorplan and clocking in the plan.

Every figure below names the run that gave it (see the run table). Most
views and figures are still those of the ``release-2`` build, in which
neither level was signed off. The IR drop is from ``release-3``, in which the
slice passed sign-off and the hub passed on its ECO database (record
``release-3``), and the hand-off views of that database read back clean.
The rest will be written again from the clean run that signs off both.

Hand-off views
--------------

``make handoff`` writes both levels' views from the final databases, one
folder a level, ``build/handoff/lbist_slice`` and ``build/handoff/lbist_hub``.
It reads ``final.odb``, ``final.gds``, ``final.v`` and ``final.spef`` of
each level as they stand and never rebuilds a level, since its rules run in
a make of their own without the flow's rules. ``HANDOFF_FROM`` names another
build folder (``make handoff HANDOFF_FROM=/path/to/build
HANDOFF_RUN=release-2``). Each Liberty view is written in an OpenROAD
session of its own, one corner a session, from the functional SDC without
``set_driving_cell``, so that no port driver is counted into the arcs.

.. list-table:: Views from ``release-2`` (``make handoff`` on that build)
   :header-rows: 1

   * - view
     - ``lbist_slice``
     - ``lbist_hub``
     - made by
   * - GDS
     - 55.2 MB
     - 139.6 MB, the slices' own layout merged in
     - copy of the final stream
   * - LEF
     - 55 kB
     - 546 kB
     - ``write_abstract_lef -bloat_occupied_layers``, in the SS session
   * - Liberty SS, TT, FF
     - 290 kB each
     - 2.8 MB each
     - ``write_timing_model``, one session a corner
   * - netlist
     - 11.4 MB
     - 24.8 MB
     - copy of ``final.v``
   * - SPEF
     - 58.6 MB
     - 62.1 MB
     - copy of the final extraction
   * - SDC, ``func`` and ``shift``
     - 4.0 kB, 2.6 kB
     - 6.7 kB, 4.3 kB
     - ``constraints/handoff/generate.tcl``

The slice folder also keeps ``insertion_<corner>.txt``, the slice's mean
register insertion from its ``clk`` pin (203.1 ps at SS, 155.1 ps at TT,
128.0 ps at FF, ``release-2``), which the top's tree is balanced to.

The hub's ``final.gds`` already contains the slices' geometry, because the
stream step reads the slice's own GDS over its abstract, so the hand-off
copies it as it is. Read back, the ``lbist_slice`` cell in the hub's stream
has 343,044 shapes and 545,289 instances, the same as the slice's own
``final.gds`` (``release-2``). The register files and the log RAM have no
layout in the kit, so they stay empty cells in both streams. In
``release-2`` the slice's GDS comes from the run's first slice build and its
database from the second, which the run record found identical bit for bit.

The views written by ``make handoff`` on ``release-2`` are the same files,
byte for byte, as those that the run itself wrote: the slice's by
``make slice-abstract SLICE_ABSTRACT_SOURCE=final``, which the hub was built
against, and the hub's Liberty and LEF by its former hand-off step.

Stand-alone SDC
~~~~~~~~~~~~~~~

The project's SDCs (``constraints/``) source the sign-off command's SDC
procedures (``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival`` picks a
reference register near the mean clock arrival, and they find the divider's
clock gate by a query. The hand-off SDCs read on their own in a plain
``sta`` session. ``constraints/handoff/measure.tcl`` reads each level's final
database with its SPEF and the project's SDC, one OpenROAD session for each
mode and corner, and records the register that ``at_mean_arrival`` picked
and its clock arrival, early and late. The SS session's pick is kept at TT
and FF, so that one SDC serves all three corners.
``constraints/handoff/generate.tcl`` then writes a copy of the project's SDC
in which:

- the divider's gate is named (``u_clkdiv/u_gate/u_icg``), and ``axi_clk``
  is created on its ``GCLK`` pin;
- every port delay keeps its budget as a number, with its clock and the
  named reference register (``-reference_pin``), and the clocks are
  propagated;
- the reference registers' arrivals from the ``clk`` port are stated in a
  table at SS, TT and FF, beside the pick that each corner's own session
  made and the arrival at the clock's source pin.

The copies from ``release-2`` are committed beside the generator, and
``make handoff-sdc`` writes them again. The delays stay tied to a register,
because OpenSTA adds a generated clock's source latency to the ports that
count from it. A first version with the arrival folded into plain numbers
read the ``axi_clk`` ports 406.6 ps off at SS (354.0 ps for hold, after
reconvergence), while the ``clk`` ports matched (record ``handoff-1``).

A plain session reads a level like this, with the kit's cell libraries of
one corner loaded first (and, for the hub, the slice's view of that
corner)::

   read_verilog lbist_hub.v
   link_design lbist_hub
   read_spef lbist_hub.spef
   read_sdc lbist_hub.func.sdc
   report_checks -path_delay min_max

.. list-table:: Reference registers and their arrivals (ps, early / late, ``release-2``)
   :header-rows: 1

   * - level, mode, clock
     - reference register
     - SS
     - TT
     - FF
   * - slice ``func``, ``clk``
     - ``u_log/byte_any_q[3]``
     - 196.9 / 230.8
     - 147.4 / 171.8
     - 120.2 / 139.3
   * - slice ``shift``, ``clk``
     - ``u_checker/mismatch_cycle[11]``
     - 202.3 / 238.1
     - 153.0 / 179.4
     - 126.1 / 146.8
   * - hub, both modes, ``clk``
     - ``u_march/issuing``
     - 410.8 / 472.1
     - 319.1 / 365.5
     - 267.5 / 305.7
   * - hub ``func``, ``axi_clk``
     - ``u_axi/request_data[2]``
     - 403.0 / 466.0
     - 314.5 / 361.3
     - 263.8 / 301.6
   * - hub ``shift``, ``axi_clk``
     - ``u_axi/request_data[2]``
     - 48.9 / 59.4
     - 36.7 / 43.8
     - 29.9 / 35.3

At FF the kept register arrives up to 2.5 ps later than FF's own pick
(hub ``clk`` 267.5 / 305.7 ps against 265.0 / 303.6 ps), so the hand-off
SDC reads the hub's FF setup at +121.8 ps and hold at -0.4 ps, where the
project's SDC reads +124.0 ps and -0.6 ps. At SS the two read alike.

The hub's ``axi_clk`` in ``shift`` is an OpenSTA reading, not the clock.
With ``test_mode`` at 1 the divider's gate has its test enable held at 1,
and OpenSTA passes no rising edge through such a gate, so the latency up to
the gate is missing at every AXI register. The project's SDC reads hold at
-351.6 ps at SS in ``shift`` in OpenROAD as well, where sign-off, which times
these registers itself, reads +22.3 ps. Shift timing of the AXI registers
must therefore be taken from sign-off, not from ``sta``.

.. list-table:: Worst slacks, project SDC in OpenROAD against hand-off SDC in ``sta`` (ps, ``release-2``)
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

In ``func`` the project's figures equal sign-off's (hub setup -13.6 ps at
SS and hold -0.6 ps at FF, slice +7.2 ps and +5.5 ps). In ``shift`` the slice
reads hold at +24.2 ps at SS where sign-off reads +17.9 ps, since OpenSTA
leaves the registers behind the held-open clock gates untimed.

Read-back check
~~~~~~~~~~~~~~~

``make handoff-check`` reads each level's set back once and only proves that
the views load. KLayout (``scripts/handoff_layout.py``) reads the GDS and
the LEF and checks the top cell's name and outline against the LEF macro,
and for the hub the merged slice against the slice's own GDS. Then ``sta``
(``scripts/handoff_check.tcl``), one session a mode, reads the kit's SS
libraries, the slice's SS view for the hub, the netlist, the SPEF and the
mode's SDC, runs ``report_checks`` for setup and hold, and reads the level's
own SS, TT and FF views, whose cell must have the netlist's ports. A
missing, empty or unreadable view, a command that fails or warns, a SPEF
that leaves over 1% of the nets without parasitics, or a report without a
path fails the check. ``make handoff-check-bad`` spoils one view at a time
in a scratch copy and passes only if the check fails on each.

On the ``release-2`` views (record ``handoff-1``) every view read, and the
check passed at both levels in about 4 minutes. It passes with the hub's
negative slacks, which are sign-off's to judge.

.. list-table:: ``make handoff-check`` on ``release-2``, SS
   :header-rows: 1

   * - level
     - LEF and GDS
     - nets without parasitics
     - ``func`` setup / hold (ps)
     - ``shift`` setup / hold (ps)
   * - ``lbist_slice``
     - 97.200 x 97.200 um, 353 LEF pins
     - 2 of 32,117
     - +7.2 / +17.9
     - +5,649.9 / +24.2
   * - ``lbist_hub``
     - 456.840 x 228.420 um, 3,514 LEF pins, eight slices of 343,044
       shapes and 545,289 instances each, as in the slice's GDS
     - 8 of 33,296
     - -13.6 / +22.3
     - +4,531.1 / -351.6

Every Liberty view holds its level's cell with a pin for each netlist port
(360 pins in the slice's and 3,562 in the hub's, where each bus counts as
well as its bits).

``make handoff-check-bad`` ran its four cases on scratch copies of the
slice's views, and the check failed on each, for the spoiled view:

.. list-table::
   :header-rows: 1

   * - case
     - first failure reported
   * - empty SPEF
     - ``FAIL parasitics lbist_slice.spef: ... lbist_slice.spef is empty``
   * - SPEF cut after its first 100 nets
     - ``FAIL parasitics: 32015 drivers unannotated`` (of 32,117 nets)
   * - TT Liberty cut in half
     - ``FAIL timing view lbist_slice_tt.lib: Error: 1866 ... line 4780,
       unterminated string constant``
   * - GDS cut to its first 1 MB
     - ``FAIL ... lbist_slice.gds can't be read: Unexpected end-of-file``

Clock
-----

``clk`` enters at the centre of the west edge (M6) and is the only clock
input. The hub makes ``axi_clk`` itself. The H-tree
(``flow/lbist_hub/htree.tcl``) is built of fixed BUFx12f (LVT) buffers on
the spine's centre line:

.. list-table:: H-tree levels
   :header-rows: 1

   * - level
     - buffers
     - layer
   * - trunk
     - ``htree_trunk_0`` at the west edge and ``htree_trunk_1`` halfway to
       the die centre, 8.64 um north of the arms' line
     - M6
   * - root
     - ``htree_root`` at the die centre
     - M6
   * - level 1
     - ``htree_arm_west``, ``htree_arm_east`` halfway along each arm, then
       ``htree_half_west``, ``htree_half_east`` between each half's columns
     - M6
   * - level 2
     - ``htree_column_0`` to ``htree_column_3`` under the four columns
     - M6
   * - taps
     - ``htree_tap_0`` to ``htree_tap_7``, one row beyond the column buffer,
       with a short drop to the slice's ``clk`` pin
     - M7 (leaf net, routed in the signal range)

The tree's nets carry a rule of 96 nm width and 64 nm spacing on M6 and M7,
and the router keeps every net that drives a clock buffer on M6 and M7.
``htree_top``, beside the root, feeds the top's own tree, which the tree
builder makes below it, with delay buffers ahead of it that bring the top's
mean register arrival at SS to the mean tap arrival plus the slice's mean
insertion.

To rebuild the tree after a floorplan change, run ``make hub-cts``. Its
content stamps redo the floorplan, grid and placement first when their
scripts have changed. ``flow/lbist_hub/cts.tcl`` sources ``htree.tcl``,
which finds the clock port, the die centre and the eight slice ``clk`` pins
by query and places every buffer from them. The tree stage writes insertion
and tap spread per slice at SS to ``build/lbist_hub/reports/htree_cts_ss.txt``
and its hold session the same at FF to ``htree_cts_ff.txt``. The global-route
and final stages write ``htree_grt_ss.txt`` and ``htree_final_ss.txt``, and
``make flat-clock`` reports both corners over both levels with extracted
parasitics.

Flat clock report of ``release-2`` (``make flat-clock``, record
``flat-clock-3``, derates off), arrival of the rising edge from the ``clk``
port:

.. list-table:: Clock arrival per slice (ps)
   :header-rows: 1

   * - slice
     - tap, SS
     - registers, SS (min / mean / max)
     - tap, FF
     - registers, FF (min / mean / max)
   * - ``u_slice0``
     - 247.5
     - 411.5 / 444.2 / 487.0
     - 160.7
     - 261.4 / 282.8 / 322.3
   * - ``u_slice1``
     - 249.8
     - 413.9 / 446.5 / 489.3
     - 162.7
     - 263.4 / 284.8 / 324.4
   * - ``u_slice2``
     - 241.2
     - 405.2 / 437.8 / 480.6
     - 156.5
     - 257.2 / 278.6 / 318.1
   * - ``u_slice3``
     - 239.2
     - 403.1 / 435.8 / 478.6
     - 154.6
     - 255.2 / 276.7 / 316.2
   * - ``u_slice4``
     - 239.2
     - 403.1 / 435.7 / 478.5
     - 154.6
     - 255.2 / 276.6 / 316.2
   * - ``u_slice5``
     - 241.1
     - 405.0 / 437.7 / 480.5
     - 156.4
     - 257.0 / 278.5 / 318.0
   * - ``u_slice6``
     - 249.7
     - 413.4 / 446.1 / 488.9
     - 162.5
     - 263.0 / 284.5 / 324.0
   * - ``u_slice7``
     - 248.1
     - 412.7 / 445.3 / 488.1
     - 161.4
     - 262.4 / 283.8 / 323.4
   * - top registers (4,018)
     -
     - 427.0 / 450.0 / 472.0
     -
     - 274.5 / 290.1 / 306.4

From the report at SS (``build/flat/clock/ss/summary.txt``)::

   group                    pins   tap ps   min ps  mean ps   max ps  internal
   top registers            4018             427.0    450.0    472.0
   u_slice1 registers       4388    249.8    413.9    446.5    489.3     196.7
   u_slice3 registers       4388    239.2    403.1    435.8    478.6     196.6
   insertion 489.3 ps at u_slice1/u_regs/data1_q[27]$_SDFF_PP0_/CLK (limit 600)
   skew among flip-flops 86.2 ps, from 403.1 at u_slice4/u_checker/history_q[134]$_DFF_P_/CLK to 489.3 at u_slice1/u_regs/data1_q[27]$_SDFF_PP0_/CLK (limit 100)
   tap spread 10.6 ps, earliest u_slice3 at 239.2, latest u_slice1 at 249.8 (limit 15)

The taps spread 10.6 ps at SS and 8.1 ps at FF, against 15 ps. Insertion is
489.3 ps at SS and 324.4 ps at FF, against 600 ps, and the skew among
flip-flops 86.2 ps and 69.2 ps, against 100 ps. The western half's slices
(0, 1, 6 and 7) are 6 to 11 ps later than the eastern half's. The top's registers spread over 45.0 ps at SS and
31.9 ps at FF, and their mean lies 4 to 14 ps above the slices' means at SS.

Resets and modes
----------------

- Drive ``clk`` at 1.0 GHz. The AXI master must run at 500 MHz on the same
  clock and act on the ``clk`` edges at which ``axi_clk_phase`` is 1.
- Both resets are synchronous to ``clk`` and active low. Assert both
  together for at least 8 cycles at power-on, so that the divider's phase is
  loaded. Either reset may then be asserted alone.
- ``rst_n`` is registered at its pin and once more, and then once for each
  slice in a register of its own (``u_reset/g_slice[i].u_stage``), a
  separate instance so that synthesis keeps all eight and the placer can
  put each near its slice's ``rst_n`` pin. The slice budgets 150 ps for it,
  and the top met it with 9.8 ps (``u_slice4``) to 49.4 ps of setup slack at
  SS (``flat-timing-3``).
- ``func`` holds ``test_mode`` and ``scan_en`` at 0. ``shift`` holds both at
  1 and runs ``clk`` at 100 MHz.

Software rules
--------------

- Program each hub's ``WF_TIMEOUT`` at least 32 cycles longer than those of
  all its children in the spanning tree.
- A tile attached to the test bus must answer every read within 1,023
  cycles. The hub ignores a March start for 1,024 cycles after ``rst_n``
  ends.
- Read a group's histogram and log in pause mode, before the release.
- Change the parent port in ``WF_CTRL`` only while no wave is open or after
  the end packet has left the hub, since the parent's output stage holds up
  to two flits of the old parent.

Slice budgets
-------------

Every slice budget counts from the mean clock arrival at the slice's
registers, as the top's do. The slice's ``func`` SDC sets them. The figures
measured at the top are the worst slacks of the flat timing over both
levels with each copy's SPEF (``make flat-timing``, record
``flat-timing-3`` of ``release-2``).

.. list-table::
   :header-rows: 1

   * - ports
     - input max / min (ps)
     - output max / min (ps)
     - derivation
     - measured at the top, ``flat-timing-3``
   * - ``link_rx``, ``link_tx``, ``link_group``
     - 370 / 0
     - 370 / 0
     - the top's 350 ps plus the 4 um band between the die edge and the
       slice and at most one port buffer, about 20 ps at SS
     - hold 5.7 ps at FF (``link1_rx[93]`` into ``u_slice1``), 45.2 ps at
       SS; no link path among the boundary's worst setup paths
   * - ``ring_in``
     - 370 / 12
     -
     - see below
     - ring hops: setup 78.5 ps at SS (``u_slice3`` to ``u_slice4``),
       hold 68.8 ps at FF (ring head to ``u_slice0``)
   * - ``ring_out``
     -
     - 700 / -60
     - see below
     - as above
   * - ``rst_n``
     - 150 / 0
     -
     - a reset register beside the pin, about 65 ps clock to output and
       20 um with one buffer
     - setup 9.8 ps at SS (``u_slice4``)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 500 / 0
     - 500 / 0
     - the top's budget for its other ports
     - no scan path among the boundary's worst paths at SS

One ring hop has the whole 1,000 ps cycle. The sending slice keeps 270 ps
for its clock to output (about 65 ps at SS), the hold buffers of its own
minimum (about 100 ps) and the wire to its pin, so ``ring_out`` is given
700 ps. The top keeps 100 ps for its longest hop, S3 to S4, which runs about
120 um down the east end on M6 and M7 with one repeater (about 25 ps of
wire, about 50 ps of clock OCV between H-tree branches at SS, and 15 ps of
tap spread). The receiving slice gets the rest less the 30 ps uncertainty,
so ``ring_in`` is given 370 ps. The S3 to S4 hop came out with 78.5 ps to
spare, and every other hop with more than 146 ps.

In ``shift`` every slice port gets 3,500 ps each way: the top's 30% of
10 ns plus up to 500 ps of spine wiring.

Result ring
~~~~~~~~~~~

Ring hops cross H-tree branches, so their hold is closed inside the
partition, the same in every copy. S1 to S2 and S5 to S6 share only the
H-tree root: 330 ps of uncommon path at 5% OCV early and late costs 33 ps at
FF, and the tap spread adds up to 15 ps. ``ring_out`` therefore leaves no
earlier than 60 ps after the mean clock (an output minimum of -60 ps), and
``ring_in`` may arrive as early as 60 - 33 - 15 = 12 ps. The top adds no hold
buffer on a ring net. At FF the hops held 68.8 ps (head to ``u_slice0``) to
147.1 ps (``u_slice3`` to ``u_slice4``), 104.2 ps from ``u_slice1`` to
``u_slice2`` and 94.2 ps from ``u_slice5`` to ``u_slice6``
(``flat-timing-3``).

Corridor
~~~~~~~~

The mesh link crosses the hub through one plain register per direction, 160
bits each way (``u_corridor``, 320 flops), with no reset and no enable. Its
latency is one ``clk`` cycle in each direction, the fabric owns the valid
bits, and the registers pass data through both resets. The corridor's ports
are budgeted 500 ps in and out, and no corridor path is among the failing
endpoints of the hub's sign-off in ``release-2``.

Scan chains
-----------

Each slice has four chains of 1,097 flops (4,388 scan flops, ``release-2``),
stitched by location (``flow/common/scan.tcl``): the flops are cut into four
vertical bands of equal count, and each band is walked up its west half and
down its east half, so that every chain starts and ends near the spine edge.
The kit's scan flops have ``QN`` only, so the chains invert.

The top has eight chains (``flow/lbist_hub/scan.tcl``). Chain c runs:

#. from ``scan_in[c]`` on the west edge east through 486 or 487 of the top's
   flops near the column of ``u_slice<c>``;
#. through ``scan_lockup_in_<c>`` (DLLx1, clocked with the last top flop),
   which stands at the slice's ``scan_in[0]`` pin;
#. through the slice's chains 0, 1, 2 and 3 in that order;
#. through ``scan_lockup_out_<c>``, clocked from the slice's column by its
   own buffer (``htree_latch_<c>``) and fixed 2 um from the slice's
   ``scan_out`` pin;
#. through 16 more top flops to ``scan_out[c]``.

A top chain holds 4,890 or 4,891 flops and two latches, 39,122 scan flops in
all. ``make scan-shift-slice scan-shift-hub`` (``scripts/scan_shift.sh``)
traces every chain through the final netlists and shifts patterns through
it in Verilator. Every chain shifted in ``release-2`` (``scan-shift-3``).

Power
-----

The slice's grid has rails on M1 and M2 and ends on M5 straps 0.12 um wide
on a 5.4 um pitch, which are the slice's ``VDD`` and ``VSS`` pins. The
register files carry M4 stripes over their full width, which the M5 straps
cross. Over each slice the top lays M6 straps (0.288 um, 5.4 um pitch) across
the slice's M5 pins with M5 to M6 vias, and M7 straps (0.544 um, 10.8 um
pitch) up to M8. M8 and M9 are the hub's main grid, pairs of 1.9 um straps on
a 6 um pitch, which the plan's power section derives from the bump current,
and the M9 straps are its supply pins. The slice grid's halo is one row
(0.27 um), so the top's M5 straps reach the rails of the spine's edge rows.

The bumps stand on a 50 um pitch on each rail, VSS half a pitch off VDD in
both directions: VDD at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i,
50 + 50j) um, 45 and 36 bumps on the 456.84 um by 228.42 um die.
``scripts/bump_sources.tcl`` prints one feed point a bump on the nearest M9
strap of its rail from the hub's database, and those points are the hub's
``power.sources`` for sign-off (``signoff/lbist_hub.toml``, ``[power]``).

The 3% static drop is shared as 0.75% inside the slice and 2.25% at the top,
since the two add.

.. list-table:: Static IR drop, ``release-3`` sign-off (the hub's on its ECO database)
   :header-rows: 1

   * - level
     - budget
     - VDD
     - VSS
   * - ``lbist_slice``
     - 0.75%
     - 0.35% (2.5 mV)
     - 0.53% (3.7 mV)
   * - ``lbist_hub``, with each slice's current fed in at one node
     - 2.25%
     - 1.51% (10.5 mV)
     - 1.88% (13.1 mV)

Both levels pass. The top's drop is still worst where sign-off feeds each
slice's whole current into the top grid at one node, near the slice's
centre. Release-2's grid, with M8 and M9 straps of 1.6 um on 25 um, read
3.48% and 4.09% there. The figures rest on 1.5 mW for each register file and
0.6 mW for each log RAM, not on the macros' typical views.

What the views leave out
------------------------

- The Liberty views model only the boundary arcs, in ``func``, with
  ``test_mode`` and ``scan_en`` at 0. They hold no ``shift`` arcs and no
  port drivers.
- The slice's views come from its final, routed database, so their clock
  tree path is the slice's real insertion (at SS 150.8 ps early and
  235.9 ps late, rise), which the arcs leave out and a top with propagated
  clocks adds back. ``flow/lbist_slice/abstract.tcl`` sets that path to 0
  only when it writes views from the placed slice, which has no tree. Views
  written from placement are therefore only for a top with ideal clocks, and
  none of those is handed off.
- The hub's own view records a clock tree path that stands for the H-tree
  alone. ``make handoff-clock-path`` prints it beside the underated clock
  arrivals of the same database at SS. On the views of release-3's ECO
  database (``hub-signoff-5``) the view's maximum, 239.3 ps (rise), equals
  the latest arrival at a slice's ``clk`` pin (``u_slice6``), and its
  minimum, 219.2 ps, equals the earliest arrival at any clock pin (the
  lockup latch ``scan_lockup_out_4``). The top's registers arrive up to
  466.3 ps and the slices' registers about 236 ps after their pins, and
  neither is in the path. A chip that balances its tree to this view must
  take the hub's insertion from the flat clock report above instead.
- The register files and the log RAM have a typical view only, under a 10%
  derate at every corner. Every arc and figure that passes through them,
  in both levels' views and in the flat timing, is an estimate.
- The GDS holds no layout of the register files or the log RAM, which are
  empty cells. The LEF has no antenna values.
- The hub's SPEF covers the top's nets only. Flat timing reads each slice
  copy's own SPEF beside it (``read_spef -path``).
- The SDCs' latencies are those of the ``release-2`` databases. They are
  written again by ``make handoff`` on every build.

What was not checked
--------------------

- The read-back check times each level at SS only. The TT and FF views are
  parsed and their pins counted, but not timed against the netlist at their
  corners.
- No Liberty view was compared with flat timing at its corner, and the TT
  corner has no flat run at all.
- The LEF pins were not compared with the GDS pin shapes, and the hand-off
  GDS got no DRC or LVS beyond what sign-off ran on the final stream.
- The hub has not been placed in a chip, so nothing here has been read by a
  chip-level flow.
