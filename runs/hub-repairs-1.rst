Hub repairs: AXI write order and three wavefront faults
=======================================================

Four faults of ``lbist_hub``'s own logic, each seen at the ports, were
mended in ``lbist_axi_slave``, ``lbist_wavefront`` and ``lbist_wf_input``.
Each has a run of its own in the hub bench that fails on the RTL before the
mend (commit d98a781) and passes after it. The slice is not touched.

Faults, causes and mends
------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
   * - A read offered with or after a write that waited through a reset is
       taken first.
     - IDLE went to OFFER_READ when no half of a write had been taken,
       while the ready flags are still 0 in the first cycle after either
       reset.
     - OFFER_READ also needs ``awvalid`` and ``wvalid`` low, so a read is
       offered only after an AXI cycle with no write offered.
   * - ``WF_STATUS[9]`` reads done while the end packet still waits on a
       stalled parent port, and moving the parent then drops the flit
       shown from the second register and the end packet with it.
     - Done was set when the end packet entered the merge register, up to
       three flits before it left. A port that was no longer the parent had
       its select forced to the first register and its ``out_valid``
       following that register alone.
     - Done is set in the cycle after the end packet's transfer (a flop at
       each port reads the shown flit and ``out_ready``). Every port keeps
       the two-register flags, so a port that stops being the parent sends
       what its stage holds, in order, and then only starts.
   * - After the end packet, a newly expected input is marked silent and a
       silent packet of the finished wave follows the end.
     - The input's timeout and its forwarding decision did not look at the
       end packet.
     - Both are gated by the end packet being queued, so the parent port
       carries nothing of the wave after its end, and a late summary or
       silent packet of that wave is dropped and counted.
   * - A child that opened a wave on a start from another neighbour, before
       its parent, loses its summary without being reported.
     - A hub that is not the root opened only on a start, and a header of
       another wave was dropped.
     - The first summary, hold, silent or end packet from an expected input
       whose wave number is 1 to 127 ahead opens that wave as a start does.
       The header waits one cycle in its input register for the opening and
       is then forwarded behind the own summary.

The fourth mend was first written with every input judging its header
against the wave after the edge, so that an opening header was forwarded at
once. Placement at 0.909 ns read -151.5 ps on that path, from one input's
entry registers through the new wave number into another input's
``in_ready`` (``g_input[2].u_input/entry_first[0]`` to
``g_input[1].u_input/in_ready``, about 300 um apart). The wait in the input
register keeps the opening out of the other inputs' decisions, and costs
nothing at the parent port, because the own summary goes first after an
opening. The next placements showed the cost of the extra term in the
input's pop at its own port, from ``wf_e_in_valid``:

.. list-table::
   :header-rows: 1

   * - RTL
     - placed setup at SS
     - worst path
   * - every input judges against the wave after the edge
     - -151.5 ps, TNS -4,466 ps
     - ``g_input[2]`` ``entry_first[0]`` to ``g_input[1]`` ``in_ready``
   * - the opening header waits in its input register
     - -57.0 ps, one endpoint
     - ``wf_e_in_valid`` to ``g_input[2]`` ``in_ready``
   * - ``in_ready`` selected by ``push`` between two values worked out
       without ``in_valid``
     - -12.5 ps, TNS -14.2 ps (-47.3 ps after the clock tree)
     - ``wf_e_in_valid`` to ``g_input[2]`` ``entry_valid[1]``, four gates
       from the pin and placed off it
   * - the valid flags, ``in_ready`` and the write select selected by
       ``in_valid`` in a ready select of their own, as the outputs have
     - +1.5 ps, 151 SLVT cells (0.49%)
     - 

Before the repairs the committed flow placed at +4.6 ps (``hub-place-25``).

Tests
-----

The bench has no more than twelve entries, so the runs were added to
existing ones (``wavefront,after_end,child_opens``, ``axi_reset,axi_order``
and ``wave_cut,parent_move``). Each run was first run on a copy of the RTL
before the mends, where it failed as below, and then on the mended RTL,
where every run passes.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - failure on the RTL before the mend
   * - ``axi_order``
     - a write of 0x5c to ``HUB_ID`` held through ``rst_n`` is taken
       before a read that joins it in the AXI cycle in which ``rst_n``
       rises, or one cycle later, and the read returns 0x5c; a write and a
       read offered together after both resets and after
       ``s_axi_aresetn`` alone are taken write first. The AXI monitor now
       fails any ``arready`` raised after a cycle with a write offered, in
       every run.
     - ``s_axi_arready raised after an AXI cycle in which a write was
       offered``
   * - ``parent_move``
     - for each parent port: a root's own summary and a two-flit packet
       leave, the end packet waits 400 cycles on a stalled port with
       ``WF_STATUS[9]``, ``IRQ_STATUS[1]`` and ``irq`` at 0, and done
       follows the transfer (``irq`` two edges after it); then the parent
       moves while the end packet waits, and the end packet stays shown
       unchanged and leaves on the old port
     - ``wave 1, parent n: WF_STATUS not done while the end packet waits:
       0x004c read 0x00008301``; with the move while waiting alone,
       ``wf port 0 output flit changed before ready``
   * - ``after_end``
     - a root with n expected ends wave 1; software makes n and s expected;
       for 400 cycles nothing more leaves on e, ``irq`` stays low and
       ``WF_STATUS`` reads 0x4201; a late wave 1 summary from s adds 23 to
       ``WF_DROPPED``; s goes silent in wave 2 on time
     - ``nothing on e after the end of wave 1 once s is expected (flit
       0x4012b00000000001 sent)``
   * - ``child_opens``
     - a hub that is not the root, with parent n and child s, gets the
       child's summary, end or silent packet of waves 6 to 9 ahead of the
       start on e (12, 20 and 4 cycles ahead, and in the same cycle):
       ``WF_DROPPED`` stays 0, n carries the own summary, the child's
       packet whole and the end, s one start; packets of an older wave,
       one 200 waves ahead, and one from an input that is not expected are
       dropped and counted
     - ``child's summary of wave 6, start 12 edges later: WF_DROPPED
       unchanged, the packets belong to the new wave: 0x0050 read
       0x00000017``

The four runs add about 6,400 cycles to the bench's 123,700.

The regs run also reads ``MODE`` on every slice after core resets of 21 and
22 cycles. Hub mutant 14 (slice 5's pause mode inverted, so that it toggles
every cycle) survived while the bench was locked. It now fails with ``MODE
of slice 5 after a core reset of 22 cycles: 0xd004 read 0x00000001``, seen
on the sign-off tool's mutated build with this bench.

Coverage and mutants
--------------------

The wavefront's coverage exclusion matched every uncovered line with
``default:``, which takes in the merge data's default (the pad flit and
idle value) and the merge sequence's default besides the one unreachable
item. The send decision's default now stands on one line,
``default: send = SEND_NONE;``, and the exclusion names that text, which no
other line of the module holds. The coverage check then passed with one
point of ``lbist_wavefront`` left out.

.. list-table::
   :header-rows: 1

   * - check
     - before the mends (commit d98a781)
     - after
   * - hub coverage
     - pass (100% of lines, 99.5% of branches at release 1.x)
     - pass, 100% of lines (1,292) and 99.3% of branches (571 of 575); the
       exclusions leave out 8 points, one of them in ``lbist_wavefront``
   * - hub mutants, all
     - 28 of 30 (14 and 20 survive)
     - 29 of 30 (20 survives)
   * - hub mutants, control
     - 17 of 20 (93, 96, 98)
     - 17 of 20 (93, 96, 98)

Layout at 0.909 ns
------------------

The hub was laid out again with the repairs, 4 threads a stage (10 for
detailed route), with the slice of ``slice-signoff-12``.

.. image:: images/lbist_hub-route-29.png
   :width: 100%

The routed hub of ``hub-route-29``, cells only: the wavefront's inputs and
the merge sit in the spine's west half and at its centre, the AXI, tile and
status registers at the west end.

.. list-table::
   :header-rows: 1

   * - stage
     - ``hub-route-29`` (earlier form)
     - ``hub-place-30`` (committed RTL)
   * - synthesis
     - 23,809 cells
     - 23,818 cells
   * - placement, setup at SS
     - +1.5 ps, 151 SLVT (0.49%)
     - +0.4 ps, 92 SLVT (0.30%)
   * - clock tree, setup at SS
     - +7.7 ps
     - +7.0 ps
   * - port registers from the mean arrival (bound 45.5 ps)
     - +29.4 ps (``wf_s``)
     - +42.8 ps
   * - hold at FF after the tree's repair
     - +15.0 ps
     - +13.2 ps
   * - global route
     - 0 overflow, 0 clock detours, -4.7 ps after repair
     - 0 overflow, 0 clock detours, -28.7 ps (TNS -1,071 ps) after repair
   * - hold stage at global route
     - +9.9 ps at FF, 268 input buffers
     - not finished when this record was written
   * - detailed route
     - 0 violations
     - not run
   * - routed and extracted, at SS
     - -77.8 ps before the ECO, -53.8 ps after 480 SLVT swaps
     - 

The earlier form differs from the committed RTL only in how the end-shown
flag of each port is written (a generate assign now, which the four-state
check's Icarus can read). Synthesis of the two gave 23,809 and 23,818 cells.

Global route of ``hub-route-29`` (the committed RTL's was the same to within
a few points):

::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        747296   199989      26.76%          0
   M3        952536   283808      29.79%          0
   M4        828431   208784      25.20%          0
   Total    6286565   956548      15.22%          0

The ECO hold session (``eco_hold.tcl``), which ended with signal 6 or 11
inside OpenSTA in the last runs, ran to its end on this routed database and
listed 136 register pins. Its first search's path ends were read after a
second search had freed them; each list is now read out before the next
search. The ECO then swapped 480 cells to SLVT, sized 18 drivers, added 25
slew buffers and 89 hold buffers, and routed 214 nets again. The swaps show
where the routed hub misses: the wavefront inputs' decision registers
(``g_input[0..3]`` ``decision_data``), the merge register, ``out_valid`` and
the inputs' ``in_ready`` and ``entry_valid``. Setup at global route was
within 5 ps of met, so the extracted wires of the spine cost about 50 ps
more than global route's estimate. This is the open item of release 2.0
and was not worked further here.

Not run: the ECO route's end, final database, GDS, hub sign-off, flat
timing and clock, scan shift on the hub, target checks, IR drop and hand-off
views of the repaired hub.
