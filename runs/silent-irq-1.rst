Release 1.1 ECO, first build: the silent-input interrupt
========================================================

Release 1.1 adds ``IRQ_STATUS[3]`` (an expected wavefront input is marked
silent) and ``IRQ_ENABLE[3]`` to the hub, as a functional ECO on release
1.0's routed hub. The released RTL, bench and flow are unchanged. This
record covers the first build of the ECO (``make silent-irq``,
``eco/silent_irq``), its five layout trials and the sign-off of the kept
one. It ran on 2026-12-23 in the working checkout, on a build folder that
holds release 1.0's databases as the run ``release-6`` made them: the start
database ``build/lbist_hub/eco.odb`` and the hub's ``final.spef`` have the
same SHA-256 as that run's files.

The change
----------

``eco/silent_irq/rtl.patch`` touches four files of the hub:

- ``lbist_wf_input`` gives ``silent_mark``, the event that sets its
  ``silent`` register (``rst_n && !open_event && timeout_now``);
- ``lbist_wavefront`` ORs the four into ``silent_event``;
- ``lbist_hub`` wires it to ``lbist_regs`` as ``wf_silent``;
- ``lbist_regs`` widens ``irq_status``, ``irq_enable`` and ``irq_clear`` to
  four bits, with ``wf_silent`` as bit 3's event and both bits in the read
  mux.

``eco/silent_irq/tb.patch`` adds the bench's ``silent_irq`` test and
updates the checks whose expectations the new bit changes. It was written
from the interface text, not from the RTL patch. The model needed no change.

Estimate
--------

``make silent-irq-synth`` synthesizes the patched copy with the hub's own
configuration, and ``eco/silent_irq/estimate.tcl`` compares the two
syntheses' unit statistics::

   unit                                        cells    added     nets    added
   lbist_hub                                      17        0      940        1
   lbist_regs$lbist_hub.u_regs                  1082       25      986       26
   lbist_wavefront$lbist_hub.u_wavefront        3238       26     3286       30
   lbist_wf_input ... g_input[0].u_input        1131       33     1075       33
   (g_input[1] to [3] the same)
   estimate: the patch adds 183 cells and 189 nets

Most of the wavefront's and inputs' growth is ABC mapping the changed
modules afresh, not logic of the change, so the estimate is generous. The
goals were set from it before the layout run: ``cells_added`` at most 366
and ``nets_rerouted`` at most twice the nets that the edit touches.

The edit
--------

``eco/silent_irq/edit.tcl`` works on ``build/lbist_hub/eco.odb``, the
routed hub after release 1.0's timing ECO and before fill, so that the new
cells take free sites and no filler is removed. It finds every object by
query: registers by their RTL names, the unit boundary nets by name
(``request_word[*]``, ``request``, ``request_write``, ``request_data[3]``,
``core_rst_n``), and each silent register's ``D`` and ``QN``, whose AND is
the register's set event. The access state is one-hot in the released
netlist. ``state[0]`` is IDLE and ``state[2]`` READ, as found from its
next-state logic, and equivalence with the patched synthesis confirms the
choice.

It adds 26 cells, the two registers among them, and 11 tap buffers:

- the decode of words 1 and 2 and the local write (8 cells, by the AXI
  slave at the west edge);
- the status bit: ``mark_012`` (AO222 of the set events of inputs 0 to 2,
  among those registers), the clear, hold and next-state gates, and the
  register ``u_regs/irq_status[3]``, which with its last gate stands by the
  leaf buffer ``clkbuf_leaf_143_htree_top_net_regs``. That is the leaf with
  the latest clock (474.6 ps at SS) within 40 um of the silent registers'
  mean place, since the marks come late in the cycle;
- the enable bit: four gates and ``u_regs/irq_enable[3]`` by its sibling
  bits, on their leaf 118;
- the term that ORs bit 3 into ``irq``'s register and the term of the read
  data register's bit 3;
- a BUFx2 beside the source of each far net that the logic reads, so that
  the existing net gains one pin and no long wire.

Each register goes into the top chain of its nearest neighbour whose scan
output feeds the next register directly: the status bit after
``u_summary/records[2][1]``, the enable bit after
``u_regs/irq_enable[0]``. Chains 0 and 1 each grew by one flop, to 4,893
and 4,894. The 75 nets that the edit touches get new guides in the same
session.

The new cells and the new nets' guides, red and cyan, over the cell
outlines of the spine (``make silent-irq-image``):

.. image:: images/lbist_hub-silent-irq-changed-area.png

Repair and route
----------------

``eco/silent_irq/repair.tcl`` times the changed register pins with
placement parasitics, at SS for setup and slew and at FF for hold, each in
a session of its own:

- sizes: five of the changed nets' drivers to SLVT (the three silent
  registers' next-state gates, ``mark_012`` and the last gate);
- buffers: one BUFx6f beside ``mark_012``, whose net ran 62 um to the last
  gate;
- SLVT on the path: eight LVT cells ahead of the marks inside the wavefront
  (by the timing ECO's rule: no flop, no tree cell, none of the timing
  ECO's hold cells, same outline so no reroute). These drive nets that the
  change did not touch;
- slew and hold: nothing over 0.30 ns at SS, no pin under 6 ps at FF.

``eco/silent_irq/route.tcl`` then routed in one attempt (no DRT-1231) and
ended with 0 violations in 23 minutes at 8 threads::

   route: detailed route ended with 0 violations
   final: setup WNS 0.0 ps, TNS 0.0 ps at SS
   final: u_regs/irq_status[3]$_SDFF_PN0_/D      setup    27.1 ps at SS

Trials
------

=====  ==========================================  ===============  ===========================================
trial  change                                      status D at SS   result
=====  ==========================================  ===============  ===========================================
1      direct taps, nearest copies                 +23.4 ps         WNS -52.5 ps: ``request_word[1]`` into
                                                                    ``u_summary/read_data[15]``, the tap's long
                                                                    wire on the register's ``QN``
2      tap buffers on the nearest copies           +28.5 ps         sign-off: the cells and nets of one name
                                                                    broke Yosys (equiv, rtl, gatesim, power,
                                                                    IR, frozen could not run), 41 nets without
                                                                    parasitics, 9 M6 spacing faults between
                                                                    ``htree_root_net`` and the rerouted reset
                                                                    copy ``net9556``; DRC, LVS, slack passed
3      names apart, guides on M2 to M5             -29.1 ps         the router still took M6 for the long
                                                                    mark net; under a top layer of M5 it had
                                                                    stopped with DRT-0415 on ``clk``
4      M2 to M7 again, the drive buffer, the       -5.9 ps          equiv, rtl, frozen, gatesim, power, IR
       H-tree rule's spacing raised to 72 nm for                    passed; 7 M6 spacing faults between the
       the route                                                    H-tree's root and west arm and the
                                                                    rerouted copy ``net9301``
5      taps on the named nets at their sources,    +27.1 ps         kept: SIGNOFF PASS
       no rule change, the last gate at the leaf,
       the path's SLVT swaps
=====  ==========================================  ===============  ===========================================

The H-tree's rule spaces its 96 nm wires at 64 nm on M6 and M7. The
technology LEF wants 72 nm beside a wire that wide, and the router keeps to
the rule, so a net that the ECO routes again beside the tree's root can
land 64 nm from it. Raising the rule's spacing for the route (trial 4) did
not stop it. What did stop it was to route again only nets that lie far
from the root. In trial 5 the taps sit on the unit boundary nets at the
west edge and on local nets in ``u_regs``, not on the repair buffers'
copies that run along the spine. This is a property of release 1.0's tree
that any later ECO meets, and it is noted in the integration notes.

Frozen and goals
----------------

``signoff/lbist_hub_silent_irq.toml`` keeps ports, pins, pin order,
outline, placement and the clock tree against ``build/lbist_hub/eco.odb``.
The clock tree's except names the two new registers, which are sinks added
to existing leaves. Fillers are not counted, so the fill after the change
is no move or removal (a trial of the same check from the start to
release 1.0's filled ``final.odb`` counted 0 of everything).

==================  =======  =====  ======================================
figure              goal     value  note
==================  =======  =====  ======================================
``cells_added``     <= 366   38     26 logic, 11 taps, 1 drive buffer
``cells_moved``     0        0
``cells_removed``   0        0
``cells_resized``   (none)   11     3 next-state gates and 8 path cells to
                                    SLVT
``nets_rerouted``   <= 150   138    twice the 75 nets that the edit touches
==================  =======  =====  ======================================

Timing and figures, before and after
------------------------------------

The "before" column is release 1.0's sign-off (``hub-signoff-8``), and the
"after" column this build's (``silent-irq-signoff-1``).

==================================  ================  ================
figure                              release 1.0       release 1.1
==================================  ================  ================
setup at SS                         met (0.0 ps, the  met (0.0 ps, the
                                    lockup latch)     same path)
hold at FF                          +8.3 ps           +8.3 ps
setup at TT, FF                     +41.8, ..         +41.8, +114.8 ps
IR drop, worst rail                 1.88% (13.1 mV)   1.88% (13.1 mV)
power with the slices               116.1 mW          116.1 mW
synthesized cells                   22,482            22,665
placed cells                        31,690            31,728
scan flops (8 chains)               39,138            39,140
SLVT cells of the hub               0.93%             0.97%
hold buffers, share of cell area    7.59%             7.58%
``irq_status[3]`` D, setup at SS    (none)            +27.1 ps
silent registers' D, setup at SS    +107.5, +86.8,    +97.7, +105.3,
(inputs 0 to 3)                     +91.8, +73.4 ps   +94.7, +56.0 ps
flat timing, top setup at SS        +15.5 ps          +7.4 ps
flat timing, top hold at FF         +8.3 ps           +8.3 ps
flat clock at SS                    488.5, 78.2,      488.1, 78.1,
(insertion, skew, tap spread)       7.6 ps            7.6 ps
==================================  ================  ================

The silent registers' slacks are read from the released extraction and
from this build's. Input 3's register lost 17 ps to the long wire of its
mark and input 0's 10 ps; inputs 1 and 2 gained from the SLVT swaps ahead
of them. The flat top setup's worst path is now
``u_axi/request_word[1]`` to ``u_summary/read_data[15]`` at +7.4 ps, whose
source register got the tap of the word decode beside it, against +15.5 ps
at ``wf_w_out_data[1]`` in release 1.0. That path therefore had at least
+15.5 ps in release 1.0, so the tap took at least 8.1 ps from it; its exact
release 1.0 slack was not read.

Sign-off and own checks
-----------------------

``signoff run signoff/lbist_hub_silent_irq.toml -j 8 --record``::

   SIGNOFF PASS lbist_hub_silent_irq: 30 passed; not applicable: antenna, rebuilt, faults, record

equiv and rtl prove the ECO'd netlist against the patched synthesis and
RTL (6 of 6 each); frozen passes 7 of 7 with the except note
``clock_tree: frozen.except allows 2 changes``; bench 15 of 15; coverage
100% of lines and 99.5% of branches; mutants 29 of 30 and 17 of 20 in
control (the released hub's survivors); DRC clean on 212 of the die's 1,058
windows; LVS, routing, grid and levels pass. ``runs/signoff.csv`` now holds
its figures. With them committed, the run under the release bars on the
same build (``--release --out build/signoff/release_silent_irq``) passes
too, the record check among its checks::

   SIGNOFF PASS lbist_hub_silent_irq: 31 passed; not applicable: antenna, rebuilt, faults

The project's own scripts on the ECO'd hub (``make signoff`` runs each):

- flat timing with every SPEF: all four mode and corner runs pass;
- flat clock: pass at SS and FF (figures above);
- scan shift: 8 chains, 39,140 of 39,140 scan flops chained, every chain
  shifts, chain 0 at 4,893 and chain 1 at 4,894;
- four-state check on the patched RTL: ``XCHECK PASS``, and it fails with
  ``+skip_reset`` as on the released RTL;
- target checks: all 11 pass (hub SLVT 0.97%, hub hold buffers 7.58%).

A second pass of make signoff on the same build
-----------------------------------------------

``SIGNOFF_RELEASE=0 bash scripts/signoff.sh`` was then run on this build
folder, where every layout stage was up to date, to try the script's new
steps. Its step lines::

   slice-layout        passed 1      (up to date)
   slice-abstract      passed 72     views written again, the same SHA-256
   hub-layout          passed 0
   silent-irq-layout   passed 0
   handoff             passed 0
   slice-signoff       passed 636
   xcheck, scan-shift-slice, scan-shift-bad   passed
   hub-signoff         FAILED 1628   levels, and record on power_mw
   scan-shift-hub, flat-timing, flat-clock, flat-bad, check-targets   passed
   silent-irq-signoff  passed 1748   SIGNOFF PASS, 31 checks

The hub's run failed for the script's order, not for the design: with the
hub up to date, its sign-off started together with the slice's own run,
which empties its folder first, so the levels check found no slice run
(``no run of its own has judged this GDS``) and the power left the slices
out (14.9 mW against the recorded 116.1). In a build from a clean checkout
the hub's layout takes an hour and the slice's run ends long before. The
script now waits for the slice's checks before the hub's sign-off. The
hub's run made again on the same files once the slice's run stood
(``--out build/signoff/hub_recheck``) passes, levels and record among its
checks::

   SIGNOFF PASS lbist_hub: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The remaining own-check steps of that pass were stopped when the session ended
its work, after ``check-targets-bad``.

Tests and mutants
-----------------

The patched bench passes 15 of 15 runs, among them ``regs,silent_irq``
(188 checks) and the unchanged ``workload`` (2,000 events per 1,000 cycles)
and ``wavefront`` (a 4-cycle hop). The ``silent_irq`` test failed on the
released RTL (``no irq for n silent``) and on nine broken copies of the
patched logic, each for its own check: clear over a same-cycle mark, the
status a cycle late, ``irq`` a cycle late, the bit set by the silent packet
instead of the mark, the enable ignored, the bit not clearable, the bit not
reset by ``rst_n``, ``IRQ_ENABLE[3]`` stuck at 0, and only input N
marking. The mutant draw placed no mutant in the new logic.

Not run or not checked
----------------------

- This build started from release 1.0's databases as the run
  ``release-6`` left them, not from a clean checkout. The single
  ``make signoff SIGNOFF_RELEASE=1`` from a clean checkout that release 1.1
  needs was not part of this build. It was run later, at commit 9c87b07
  (record ``release-7``), and gave the same layout and figures.
- The taps slowed one existing top path by at least 8.1 ps, to +7.4 ps in
  flat timing (see above). Sign-off and flat timing pass on it.
- The SLVT swaps on the marks' paths change eight existing cells of the
  wavefront, beyond the changed nets. They keep outline and pins, and
  their hold was judged only at the changed register pins and by
  sign-off's whole-design hold check, which passes.
- A timeout in the same cycle as a new wave opening is not tested: the
  specification gives no outcome for it.
- The DRC deck ran on 212 of 1,058 windows, as in every run.
