Integration notes
=================

``lbist_hub`` is delivered as one hard block of 456.84 um x 228.42 um. It
holds eight copies of the hardened partition ``lbist_slice`` (97.20 um
square) in two rows of four around the spine, with the mesh corridor down
the middle. The hub routes signals on M1 to M7 and uses M8 and M9 for power,
with its supply pins on the M9 straps. The ports and registers are specified
in the interface note, and the floorplan and clocking in the plan.

Every figure below names the run that gave it (see the run table). The
views and figures are those of the ``release-6`` build, one
``make signoff SIGNOFF_RELEASE=1`` from an empty build folder (record
``release-6``), unless a figure names another run. They describe releases
1.0 and 1.1 at 1.0 GHz. Release 2.0 runs ``clk`` at 1.1 GHz (0.909 ns) and
``axi_clk`` at 550 MHz, with the slice budgets of the plan (Speed grade:
1.1 GHz). Its hub has no final database yet, so its views, clocks and
figures are not given here.

Hand-off views
--------------

``make handoff`` writes both levels' views from the final databases, one
folder a level, ``build/handoff/lbist_slice`` and ``build/handoff/lbist_hub``.
It reads ``final.odb``, ``final.gds``, ``final.v`` and ``final.spef`` of
each level as they stand and never rebuilds a level, since its rules run in
a make of their own without the flow's rules. ``HANDOFF_FROM`` names another
build folder (``make handoff HANDOFF_FROM=/path/to/build
HANDOFF_RUN=release-6``). Each Liberty view is written in an OpenROAD
session of its own, one corner a session, from the functional SDC without
``set_driving_cell``, so that no port driver is counted into the arcs.

.. list-table:: Views from ``release-6`` (``make handoff`` in that run)
   :header-rows: 1

   * - view
     - ``lbist_slice``
     - ``lbist_hub``
     - made by
   * - GDS
     - 55.3 MB
     - 141.9 MB, the slices' own layout merged in
     - copy of the final stream
   * - LEF
     - 55 kB
     - 551 kB
     - ``write_abstract_lef -bloat_occupied_layers``, in the SS session
   * - Liberty SS, TT, FF
     - 290 kB each
     - 2.8 MB each
     - ``write_timing_model``, one session a corner
   * - netlist
     - 11.4 MB
     - 25.0 MB
     - copy of ``final.v``
   * - SPEF
     - 58.7 MB
     - 64.4 MB
     - copy of the final extraction
   * - SDC, ``func`` and ``shift``
     - 4.0 kB, 2.6 kB
     - 6.7 kB, 4.3 kB
     - ``constraints/handoff/generate.tcl``

The slice folder also keeps ``insertion_<corner>.txt``, the slice's mean
register insertion from its ``clk`` pin (202.8 ps at SS, 154.7 ps at TT,
127.6 ps at FF, ``release-6``), which the top's tree is balanced to.

The hub's ``final.gds`` already contains the slices' geometry, because the
stream step reads the slice's own GDS over its abstract, so the hand-off
copies it as it is. Read back, the ``lbist_slice`` cell in the hub's stream
has 343,644 shapes and 545,602 instances, the same as the slice's own
``final.gds`` (``release-6``). The register files and the log RAM have no
layout in the kit, so they stay empty cells in both streams.

In ``release-2`` the slice views written by ``make handoff`` were the same
files, byte for byte, as those that ``make slice-abstract
SLICE_ABSTRACT_SOURCE=final`` wrote for the hub's build (record
``handoff-1``); that comparison was not repeated on ``release-6``.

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

The copies from ``release-6`` are committed beside the generator, and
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

.. list-table:: Reference registers and their arrivals (ps, early / late, ``release-6``)
   :header-rows: 1

   * - level, mode, clock
     - reference register
     - SS
     - TT
     - FF
   * - slice ``func``, ``clk``
     - ``g_bank[0].u_updater/count3_q[14]``
     - 194.8 / 232.5
     - 145.8 / 172.5
     - 119.3 / 140.1
   * - slice ``shift``, ``clk``
     - ``u_picker/wire_fail[86]``
     - 201.7 / 236.6
     - 152.5 / 178.4
     - 125.2 / 145.5
   * - hub, both modes, ``clk``
     - ``u_regs/march_select[9]``
     - 402.4 / 463.3
     - 312.3 / 358.2
     - 261.6 / 298.8
   * - hub ``func``, ``axi_clk``
     - ``u_axi/request_data[29]``
     - 406.4 / 470.2
     - 318.2 / 365.6
     - 267.7 / 306.1
   * - hub ``shift``, ``axi_clk``
     - ``u_axi/request_data[29]``
     - 47.8 / 58.4
     - 36.0 / 43.1
     - 29.5 / 34.8

At TT and FF the kept register arrives up to 1.2 ps later than that
corner's own pick (slice ``func`` at FF: 119.3 / 140.1 ps against
119.4 / 138.0 ps), so the hand-off SDC reads the slice's ``func`` setup at
+123.2 ps at TT and +159.6 ps at FF, where the project's SDC reads
+121.9 ps and +157.4 ps. Every other worst slack in the table below reads
alike in both forms.

The hub's ``axi_clk`` in ``shift`` is an OpenSTA reading, not the clock.
With ``test_mode`` at 1 the divider's gate has its test enable held at 1,
and OpenSTA passes no rising edge through such a gate, so the latency up to
the gate is missing at every AXI register. The project's SDC reads hold at
-342.9 ps at SS in ``shift`` in OpenROAD as well, where sign-off, which times
these registers itself, passes hold in every mode (``hub-signoff-8``). Shift
timing of the AXI registers must therefore be taken from sign-off, not from
``sta``.

.. list-table:: Worst slacks, project SDC in OpenROAD against hand-off SDC in ``sta`` (ps, ``release-6``)
   :header-rows: 1

   * - level, mode, corner
     - project SDC, setup / hold
     - hand-off SDC, setup / hold
   * - slice ``func`` SS
     - +23.0 / +23.6
     - +23.0 / +23.6
   * - slice ``func`` TT
     - +121.9 / +13.9
     - +123.2 / +13.9
   * - slice ``func`` FF
     - +157.4 / +3.9
     - +159.6 / +3.9
   * - slice ``shift`` SS
     - +5,677.4 / +24.2
     - +5,677.4 / +24.2
   * - slice ``shift`` TT
     - +5,871.7 / +14.0
     - +5,870.5 / +14.0
   * - slice ``shift`` FF
     - +5,972.1 / +3.9
     - +5,970.6 / +3.9
   * - hub ``func`` SS
     - 0.0 / +33.9
     - 0.0 / +33.9
   * - hub ``func`` TT
     - +41.8 / +19.5
     - +41.8 / +19.5
   * - hub ``func`` FF
     - +114.8 / +8.3
     - +114.8 / +8.3
   * - hub ``shift`` SS
     - +4,413.2 / -342.9
     - +4,413.2 / -342.9
   * - hub ``shift`` TT
     - +4,541.8 / -277.3
     - +4,541.8 / -277.3
   * - hub ``shift`` FF
     - +4,614.8 / -238.7
     - +4,614.8 / -238.7

The project's figures come from ``constraints/handoff/measure.tcl`` (one
OpenROAD session a mode and corner), the hand-off figures from
``make handoff-check``. The hub's setup at SS (0.0 ps, the lockup latch
``scan_lockup_out_2`` borrowing from ``u_slice2``) and hold at FF
(+8.3 ps) equal sign-off's. The slice's hold at FF reads +3.9 ps here and
+1.8 ps in sign-off (``slice-signoff-8``), whose reading stands.

Read-back check
~~~~~~~~~~~~~~~

``make handoff-check`` reads each level's set back once and only proves that
the views load. KLayout (``scripts/handoff_layout.py``) reads the GDS and
the LEF and checks the top cell's name and outline against the LEF macro,
and for the hub the merged slice against the slice's own GDS. Then ``sta``
(``scripts/handoff_check.tcl``), one session a mode and corner (SS, TT and
FF), reads the kit's libraries of that corner, the slice's view of that
corner for the hub, the netlist, the SPEF and the mode's SDC, runs
``report_checks`` for setup and hold, and in ``func`` reads the level's own
SS, TT and FF views, whose cell must have the netlist's ports. A
missing, empty or unreadable view, a command that fails or warns, a SPEF
that leaves over 1% of the nets without parasitics, or a report without a
path fails the check. ``make handoff-check-bad`` spoils one view at a time
in a scratch copy and passes only if the check fails on each.

On the ``release-6`` views every view read, and the check passed at both
levels in both modes at all three corners, in about 4 minutes (record
``release-6``; the run's own step timed SS only, and the TT and FF sessions
were run on the same views after it, with the commit that added them). It
passes with negative slacks too, which are sign-off's to judge: the hub's
``shift`` hold is the OpenSTA reading described above.

.. list-table:: ``make handoff-check`` on ``release-6``; worst setup / hold (ps)
   :header-rows: 1

   * - level
     - LEF and GDS
     - nets without parasitics
     - ``func`` SS, TT, FF
     - ``shift`` SS, TT, FF
   * - ``lbist_slice``
     - 97.200 x 97.200 um, 353 LEF pins
     - 2 of 32,005
     - +23.0 / +23.6, +123.2 / +13.9, +159.6 / +3.9
     - +5,677.4 / +24.2, +5,870.5 / +14.0, +5,970.6 / +3.9
   * - ``lbist_hub``
     - 456.840 x 228.420 um, 3,514 LEF pins, eight slices of 343,644
       shapes and 545,602 instances each, as in the slice's GDS
     - 8 of 34,862
     - 0.0 / +33.9, +41.8 / +19.5, +114.8 / +8.3
     - +4,413.2 / -342.9, +4,541.8 / -277.3, +4,614.8 / -238.7

Every Liberty view holds its level's cell with a pin for each netlist port
(360 pins in the slice's and 3,562 in the hub's, where each bus counts as
well as its bits).

``make handoff-check-bad`` ran its four cases on scratch copies of the
slice's ``release-6`` views, at SS, and the check failed on each, for the
spoiled view:

.. list-table::
   :header-rows: 1

   * - case
     - first failure reported
   * - empty SPEF
     - ``FAIL parasitics lbist_slice.spef: ... lbist_slice.spef is empty``
   * - SPEF cut after its first 100 nets
     - ``FAIL parasitics: 31903 drivers unannotated`` (of 32,005 nets)
   * - TT Liberty cut in half
     - ``FAIL timing view lbist_slice_tt.lib: Error: 164 ... line 2,
       syntax error``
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

Flat clock report of ``release-6`` (``make flat-clock``, record
``flat-clock-8``, derates off), arrival of the rising edge from the ``clk``
port:

.. list-table:: Clock arrival per slice (ps)
   :header-rows: 1

   * - slice
     - tap, SS
     - registers, SS (min / mean / max)
     - tap, FF
     - registers, FF (min / mean / max)
   * - ``u_slice0``
     - 253.0
     - 417.4 / 449.4 / 487.7
     - 165.6
     - 266.6 / 287.3 / 322.4
   * - ``u_slice1``
     - 253.6
     - 417.9 / 449.9 / 488.2
     - 165.9
     - 266.8 / 287.6 / 322.6
   * - ``u_slice2``
     - 247.6
     - 411.8 / 443.8 / 482.1
     - 162.2
     - 263.1 / 283.8 / 318.9
   * - ``u_slice3``
     - 246.2
     - 410.3 / 442.4 / 480.7
     - 160.9
     - 261.7 / 282.5 / 317.6
   * - ``u_slice4``
     - 246.2
     - 410.4 / 442.5 / 480.8
     - 161.0
     - 261.8 / 282.5 / 317.6
   * - ``u_slice5``
     - 247.7
     - 412.0 / 444.1 / 482.4
     - 162.3
     - 263.2 / 283.9 / 319.0
   * - ``u_slice6``
     - 253.8
     - 418.1 / 450.2 / 488.5
     - 166.0
     - 266.9 / 287.7 / 322.8
   * - ``u_slice7``
     - 252.9
     - 417.2 / 449.2 / 487.5
     - 165.4
     - 266.3 / 287.1 / 322.1
   * - top registers (4,034)
     -
     - 426.3 / 441.6 / 470.4
     -
     - 271.4 / 284.1 / 308.9

From the report at SS (``build/flat/clock/ss/summary.txt``)::

   group                    pins   tap ps   min ps  mean ps   max ps  internal
   top registers            4034             426.3    441.6    470.4
   u_slice3 registers       4388    246.2    410.3    442.4    480.7     196.2
   u_slice6 registers       4388    253.8    418.1    450.2    488.5     196.4
   insertion 488.5 ps at u_slice6/u_ring_stop/response_data_q[7]$_DFFE_PP_/CLK (limit 600)
   skew among flip-flops 78.2 ps, from 410.3 at u_slice3/u_checker/history_q[134]$_DFF_P_/CLK to 488.5 at u_slice6/u_ring_stop/response_data_q[7]$_DFFE_PP_/CLK (limit 100)
   tap spread 7.6 ps, earliest u_slice3 at 246.2, latest u_slice6 at 253.8 (limit 15)

The taps spread 7.6 ps at SS and 5.1 ps at FF, against 15 ps. Insertion is
488.5 ps at SS and 322.8 ps at FF, against 600 ps, and the skew among
flip-flops 78.2 ps and 61.1 ps, against 100 ps. The western half's slices
(0, 1, 6 and 7) are 5 to 8 ps later than the eastern half's. The top's
registers spread over 44.1 ps at SS and 37.5 ps at FF, and their mean lies
0.8 ps below to 8.6 ps above the slices' means at SS. The hub's own clock
report at its final stage (``reports/htree_final_ss.txt``) reads its 4,042
top clock pins (the registers and the eight entry latches) with the SDC's
5% late derate: 447.6 to 493.9 ps, mean 463.7 ps, which is 1.05 times the
flat report's mean of the registers.

Resets and modes
----------------

- Drive ``clk`` at 1.0 GHz (release 1.x) or 1.1 GHz (release 2.0). The AXI
  master must run at half that rate on the same clock and act on the
  ``clk`` edges at which ``axi_clk_phase`` is 1.
- Both resets are synchronous to ``clk`` and active low. Assert both
  together for at least 8 cycles at power-on, so that the divider's phase is
  loaded. Either reset may then be asserted alone.
- ``rst_n`` is registered at its pin and once more for the top's own logic.
  The slices' copy leaves the pin register through a register for each half
  of the die (``u_reset/g_half[h].u_stage``, west half S0, S1, S6 and S7)
  and then one for each slice (``u_reset/g_slice[i].u_stage``). Each is a
  separate instance, so that synthesis keeps them apart and the placer can
  put each near its slices' ``rst_n`` pins. The slice budgets 150 ps for
  it. In release 1.1 the slice registers were fed from the second register
  with no half stage, and the top met the budget with 17.2 ps of setup slack
  at SS at ``u_slice3``, the least of the reset paths among each slice's
  worst boundary paths (``u_slice4`` to ``u_slice7``: 45.1 to 75.0 ps;
  ``flat-timing-9``).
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
- Change the parent port in ``WF_CTRL`` only while no wave is open or once
  ``WF_STATUS[9]`` reads 1, when the parent's output stage is empty.
- Set both ends of a link to the same ``PRBS_LENGTH``.

Slice budgets
-------------

Every slice budget counts from the mean clock arrival at the slice's
registers, as the top's do. The slice's ``func`` SDC sets them. The figures
measured at the top are the worst slacks of the flat timing over both
levels with each copy's SPEF (``make flat-timing``, record
``flat-timing-9`` of ``release-6``), which lists the worst path of each
group: each slice's boundary, each ring hop and each slice's inside.

.. list-table::
   :header-rows: 1

   * - ports
     - input max / min (ps)
     - output max / min (ps)
     - derivation
     - measured at the top, ``flat-timing-9``
   * - ``link_rx``, ``link_tx``, ``link_group``
     - 370 / 0
     - 370 / 0
     - the top's 350 ps plus the 4 um band between the die edge and the
       slice and at most one port buffer, about 20 ps at SS
     - hold 12.4 ps at FF (``link6_rx[32]`` into ``u_slice6``), 58.1 ps at
       SS; no link path among the boundary's worst setup paths
   * - ``ring_in``
     - 370 / 12
     -
     - see below
     - ring hops: setup 102.1 ps at SS (``u_slice3`` to ``u_slice4``),
       hold 57.3 ps at FF (ring head to ``u_slice0``)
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
     - setup 17.2 ps at SS (``u_slice3``)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 500 / 0
     - 500 / 0
     - the top's budget for its other ports
     - in ``func`` the worst boundary setup path of ``u_slice0`` to
       ``u_slice2`` runs from the slice's last chain flop into its
       ``scan_lockup_out`` latch: 78.0 to 80.1 ps, and 0.0 ps at
       ``u_slice2``, where the latch borrows the time

One ring hop has the whole 1,000 ps cycle. The sending slice keeps 270 ps
for its clock to output (about 65 ps at SS), the hold buffers of its own
minimum (about 100 ps) and the wire to its pin, so ``ring_out`` is given
700 ps. The top keeps 100 ps for its longest hop, S3 to S4, which runs about
120 um down the east end on M6 and M7 with one repeater (about 25 ps of
wire, about 50 ps of clock OCV between H-tree branches at SS, and 15 ps of
tap spread). The receiving slice gets the rest less the 30 ps uncertainty,
so ``ring_in`` is given 370 ps. The S3 to S4 hop came out with 102.1 ps to
spare, and every other hop with 127.0 ps or more (``flat-timing-9``).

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
buffer on a ring net. At FF the hops held 57.3 ps (head to ``u_slice0``) to
121.2 ps (``u_slice3`` to ``u_slice4``), 92.4 ps from ``u_slice1`` to
``u_slice2`` and 83.3 ps from ``u_slice5`` to ``u_slice6``
(``flat-timing-9``).

Corridor
~~~~~~~~

The mesh link crosses the hub through one plain register per direction, 160
bits each way (``u_corridor``, 320 flops), with no reset and no enable. Its
latency is one ``clk`` cycle in each direction, the fabric owns the valid
bits, and the registers pass data through both resets. The corridor's ports
are budgeted 500 ps in and out. Hub sign-off passes setup and hold
(``hub-signoff-8``); the ECO sized up one buffer, the driver of the
corridor register ``u_corridor/mesh_n_out[141]``, for slew.

Scan chains
-----------

Each slice has four chains of 1,097 flops (4,388 scan flops, ``release-6``),
stitched by location (``flow/common/scan.tcl``): the flops are cut into four
vertical bands of equal count, and each band is walked up its west half and
down its east half, so that every chain starts and ends near the spine edge.
The kit's scan flops have ``QN`` only, so the chains invert.

The top has eight chains (``flow/lbist_hub/scan.tcl``). Chain c runs:

#. from ``scan_in[c]`` on the west edge east through 488 or 489 of the top's
   flops near the column of ``u_slice<c>``;
#. through ``scan_lockup_in_<c>`` (DLLx1, clocked with the last top flop),
   which stands at the slice's ``scan_in[0]`` pin;
#. through the slice's chains 0, 1, 2 and 3 in that order;
#. through ``scan_lockup_out_<c>``, clocked from the slice's column by its
   own buffer (``htree_latch_<c>``) and fixed 2 um from the slice's
   ``scan_out`` pin;
#. through 16 more top flops to ``scan_out[c]``.

A top chain holds 4,892 or 4,893 flops (489 top flops first in chains 1
and 3, 488 in the others) and two latches, 39,138 scan flops in all
(``release-6``). ``make scan-shift-slice scan-shift-hub`` (``scripts/scan_shift.sh``)
traces every chain through the final netlists and shifts patterns through
it in Verilator. Every chain shifted in ``release-6`` (``scan-shift-8``).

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

.. list-table:: Static IR drop, ``release-6`` sign-off (``slice-signoff-8``, ``hub-signoff-8``)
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

Both levels pass, with the same figures as in ``release-3`` to
``release-5``. The top's drop is worst where sign-off feeds each slice's
whole current into the top grid at one node, near the slice's centre
(``u_slice7``, at 53.9, 52.6 um on both rails). Release-2's grid, with M8 and M9 straps of 1.6 um on 25 um, read
3.48% and 4.09% there. The figures rest on 1.5 mW for each register file and
0.6 mW for each log RAM, not on the macros' typical views.

Release 1.1
-----------

Release 1.1 adds one interrupt to the hub as a functional ECO on release
1.0's routed hub (``eco/silent_irq``, record ``silent-irq-1``). It was
cut at commit 9c87b07 by one ``make signoff SIGNOFF_RELEASE=1`` from an
empty build folder (record ``release-7``), which gave the same layout and
figures as the first build. Nothing else at the ports or in the registers
changes.

.. list-table::
   :header-rows: 1

   * - register
     - bit
     - release 1.1
   * - ``IRQ_STATUS`` (0x0004)
     - 3
     - an expected wavefront input is marked silent; set at the same edge
       as its ``WF_STATUS[13:10]`` bit, write 1 to clear
   * - ``IRQ_ENABLE`` (0x0008)
     - 3
     - enables bit 3 into ``irq``

Software that read bits 31:3 of these registers as 0 must now mask bit 3.
The ECO'd hub has the same outline, pins, pin order, placement and clock
tree as release 1.0's, with two more sinks on two leaves of the top
register tree. Its two new registers are in top chains 0 and 1, which now
hold 4,893 and 4,894 flops (39,140 scan flops in all). A tester's chain
lengths must follow.

``make handoff`` writes release 1.1's views into ``build/handoff/silent_irq``
(``lbist_slice`` and ``lbist_hub``, the slice unchanged), in the same way as
release 1.0's, and ``make handoff-check`` reads both sets back. On the first
ECO build the 1.1 hub's views are 142.1 MB of GDS, 551 kB of LEF, 2.8 MB a
Liberty view, 25.0 MB of netlist and 64.6 MB of SPEF, and the check passed
on them at SS, TT and FF. ``release-7`` wrote views of the same sizes,
and the check passed on them at all three corners.

Its figures against release 1.0's are in that record: setup met and hold
+8.3 ps at sign-off, IR drop 1.88%, flat timing's top setup +7.4 ps at SS
(from +15.5 ps, on a path whose source register the ECO tapped) and the
same flat clock.

A later ECO on this hub should route again only nets that lie away from the
H-tree's root. The tree's rule spaces its 96 nm M6 and M7 wires at 64 nm,
the technology LEF wants 72 nm, and the router keeps to the rule. Two
trials of this ECO left rerouted nets 64 nm from the root's wires, which
only sign-off's routing check found.

What the views leave out
------------------------

- The Liberty views model only the boundary arcs, in ``func``, with
  ``test_mode`` and ``scan_en`` at 0. They hold no ``shift`` arcs and no
  port drivers.
- The slice's views come from its final, routed database, so their clock
  tree path is the slice's real insertion (at SS 151.2 ps early and
  231.2 ps late, rise, ``release-6``), which the arcs leave out and a top with propagated
  clocks adds back. ``flow/lbist_slice/abstract.tcl`` sets that path to 0
  only when it writes views from the placed slice, which has no tree. Views
  written from placement are therefore only for a top with ideal clocks, and
  none of those is handed off.
- The hub's own view records a clock tree path that stands for the H-tree
  alone. ``make handoff-clock-path`` prints it beside the underated clock
  arrivals of the same database at SS. On the views of ``release-6`` the
  view's maximum, 240.2 ps (rise), equals the latest arrival at a slice's
  ``clk`` pin (``u_slice6``), and its minimum, 219.9 ps, equals the
  earliest arrival at any clock pin (the lockup latch
  ``scan_lockup_out_4``). The top's clock pins arrive up to 458.0 ps and
  the slices' registers about 231 ps after their pins, and neither is in
  the path. A chip that balances its tree to this view must
  take the hub's insertion from the flat clock report above instead.
- The register files and the log RAM have a typical view only, used at
  every corner. The SDCs derate them by 10% instead of 5%, which sign-off
  and the flat timing apply; whether ``write_timing_model`` keeps that
  derate in the views' arcs was not checked. Every arc and figure that
  passes through them, in both levels' views and in the flat timing, is an
  estimate. Each Liberty view says so, with what else it leaves out, in its
  library ``comment`` (``scripts/handoff_lib_comment.tcl``).
- The GDS holds no layout of the register files or the log RAM, which are
  empty cells. The LEF has no antenna values.
- The hub's SPEF covers the top's nets only. Flat timing reads each slice
  copy's own SPEF beside it (``read_spef -path``).
- The SDCs' latencies are those of the ``release-6`` databases. They are
  written again by ``make handoff`` on every build.

What was not checked
--------------------

- The read-back check times each level's netlist at SS, TT and FF, with
  the one SPEF of the final extraction at every corner. It reads the
  level's own Liberty views and counts their pins, but times no path
  through them.
- No Liberty view was compared with flat timing at its corner, and the TT
  corner has no flat run at all.
- The LEF pins were not compared with the GDS pin shapes, and the hand-off
  GDS got no DRC or LVS beyond what sign-off ran on the final stream.
- The hub has not been placed in a chip, so nothing here has been read by a
  chip-level flow.
