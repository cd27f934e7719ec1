Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. A second review of the plan
added S1 to S6 after the interface was written. S7 is a case that the bench
found when the wavefront port stage was changed after release 2 (RTL freeze
record, changes after the freeze). Each row gives the failing
case, its severity, the fix or the reason for none, and the test or run that
covers it. Bench runs are named as ``signoff`` names them (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The wave opened only on the root and on hubs that had received a flit,
       so a live leaf was marked silent in every wave, a dead hub in a chain
       stopped the wave, and a reset hub could reopen a closed neighbour with
       a stale packet.
     - high
     - A one-flit start packet with an 8-bit wave number is flooded on the
       enabled outputs. Timers and hold packets run from the opening, data
       goes up a software-set spanning tree, and flits of another wave number
       are dropped and counted.
     - ``test=wavefront``: a silent child, a slow but live child behind it, a
       start from two sides, and a late packet after its sender was marked
       silent.
   * - R2
     - A sync preamble sent once per group was lost when the two ends started
       more than about 128 cycles apart, and every wire was reported as not
       aligned.
     - high
     - Training frames are repeated until each end has locked and has seen
       the far end's locked code. A start frame then leads the classes, and a
       training timeout reports the group.
     - ``test=training``: far end 1,000 cycles late, skews across the whole
       window, one stuck and one inverted wire.
   * - R3
     - ``rst_n`` held the divider, so ``axi_clk`` stopped through a core
       reset, AWREADY froze, and the AXI engine never saw its own reset at
       power-on.
     - high
     - The divider is never held. Its phase loads 0 in cycles in which both
       resets are low and toggles otherwise.
     - ``test=core_reset`` and ``test=axi_reset``: an assertion that
       ``axi_clk_phase`` toggles every core cycle through either reset, and
       a core reset in mid AXI traffic.
   * - R4
     - Without framing, a hold or silent flit sent while an input stalled
       mid-packet was counted as packet body downstream, and framing was lost
       for the rest of the wave.
     - high
     - ``first`` and ``last`` bits on every wavefront port. Hold and silent
       packets go only between packets, and a packet cut off by a timeout is
       padded out and flagged as truncated.
     - ``test=wave_cut``: a child stops mid-packet and the parent's output is
       checked flit by flit.
   * - R5
     - ``tile_rsp`` had no tag and no ready, so a response after its timeout
       was scored against the next read and hid a stuck-at-1 cell, and
       responses were taken during a core reset.
     - high
     - A 3-bit tag in the command, ``tile_rsp_tag`` and ``tile_rsp_ready``.
       Responses whose tag is not outstanding are dropped and counted, and
       ready is low in reset.
     - ``test=march``: a late response after a timeout, a response during
       core reset, and a stuck-at-1 cell at the next address.
   * - R6
     - Lowest-index priority in each half starved higher wires, which ended
       with counts of 0 or 1 when a whole group failed.
     - medium
     - A round-robin pointer in each half, so every pending wire retires
       within 64 cycles.
     - ``test=picker``: eleven stuck even wires, counts compared with the
       model.
   * - R7
     - The next group's clear erased the histogram before it could be read,
       so only group 7's counts survived a run.
     - medium
     - Pause mode stops the slice after each record until software releases
       it. Run mode keeps only the records.
     - ``test=pause``: one group's histogram and log read and compared with
       the model.
   * - R8
     - The log stamped the retire cycle, not the failing cycle, and its
       14-bit stamp saturated in a long PRBS class.
     - medium
     - The log is written at detection from the mismatch vector, with a
       15-bit cycle and the lowest failing wire. PRBS length is at most
       32,767.
     - ``test=log``: mismatches at known cycles, log compared with the model.
   * - R9
     - Parallel match counters per wire and delay needed 5,000 to 7,700
       flops in the checker alone, so the outline would be undersized.
     - medium
     - One alive bit per wire and delay. The outline is derived from the
       first synthesis at ``SKEW_WINDOW`` 8 and 12.
     - Trial synthesis at both windows, recorded in ``runs/``.
   * - R10
     - ``cells`` was read as the planned size with a 1.5 margin on top, so
       the bar was three times the estimate.
     - high
     - ``size_ratio = 1.0`` in both limits files.
     - ``signoff`` size check on each level's synthesis.
   * - R11
     - ``signoff`` adds ``macro_mw`` to the macros' own Liberty power, which
       has about 5.5 mW of clock power per bank, so the drop would be judged
       at about 7 mW a bank.
     - medium
     - The flow writes a view of each macro at build time with the same arcs
       and no internal power, and ``signoff`` is given that view.
     - ``signoff`` power report at a full run (per macro instance 1.5 and
       0.6 mW).
   * - R12
     - The slice limits fixed the signal layers only, so a slice grid with
       M6 straps would pass alone and collide with the top's straps.
     - medium
     - ``top_supply_layer = "M5"`` in the slice limits.
     - ``signoff`` routing check on the slice, and the CI floorplan check.
   * - R13
     - Insertion and skew targets have no bar in the limits, because
       ``signoff`` counts one level's own registers only.
     - medium
     - None in the limits. The project's flat clock script measures
       insertion, skew and tap spread across both levels.
     - The flat clock report at every full run (``make flat-clock``; in
       record ``release-6``, release 1.0, it passed at SS and FF: insertion
       488.5 ps, skew 78.2 ps and tap spread 7.6 ps at SS).
   * - S1
     - With wires 0-63 at cycle t and 64-127 at t+3, a start marker carried
       by late wires starts the timeline after early wires have delivered
       class words, and one stuck marker wire hides the start from the rest.
     - high
     - Every wire carries the frame marker, and the first marking wire
       anchors the timeline. Stuck and inverted wires can never mark. The
       start is a frame code decided by a vote of the aligned wires, sent a
       whole frame before an unaltered first class word.
     - ``test=training``: the split skew with a stuck wire.
   * - S2
     - A timed-out tag was freed and reused, so the late response of the old
       read was scored against the new read of a stuck-at-1 cell.
     - high
     - A timed-out tag stays in use until its late response arrives. With no
       tag free the test ends with an error. Responses are dropped for
       1,024 cycles after reset.
     - ``test=march``: a late response after the tag would have been reused.
   * - S3
     - After a hub reset, the rest of a cut packet was taken as a new packet
       and could open a false wave.
     - high
     - A ``first`` bit beside ``last``. Outside a packet an input drops flits
       until ``first``, and inside one ``first`` closes the old packet as
       truncated.
     - ``test=wave_cut``: the remainder of a cut packet after a hub reset.
   * - S4
     - A child stopping mid-packet made the parent's timer on a healthy hub
       expire in the same cycle as the padding arrived, losing the whole
       branch.
     - medium
     - A timer does not run while its flit waits for ready, and each hub's
       timeout must be at least 32 cycles longer than its children's.
     - ``test=wave_cut``: a cascade in which only the dead branch is lost.
   * - S5
     - Summary flits split records and had no room for the truncation flag,
       so a record written mid-send arrived part old and part new.
     - medium
     - Three whole records a flit in 22 flits, read in one cycle, with the
       truncation flag in bit 63 of the last flit.
     - ``test=summary``: a record lands while the packet is sent.
   * - S6
     - A wire locked to a nonzero delay logged the detection cycle, which
       points at another victim and wraps at the end of a long PRBS class.
     - medium
     - The log holds the cycle of the expected word used for the lowest
       failing wire.
     - ``test=log``: a mismatch on a delayed wire.
   * - S7
     - With the two-register parent stage, the write pointer kept its old
       value when software moved the parent port between waves, so the next
       wave's first flit went to the register that was not shown.
     - high
     - The pointer follows from the stage's own valid and select flags.
       Software changes the parent port only while no wave is open or after
       the end packet has left the hub.
     - ``test=wave_cut``: the parent moves from N to E between waves, with
       every input forwarding traffic.

Speed grade review
------------------

The 1.1 GHz grade (release 2.0) was reviewed from the requirements, the plan
with its speed-grade section, the sign-off limits and the records of
releases 1.0 and 1.1, on the grade against its budgets across the boundaries
between the levels.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R14
     - The slice's ring budgets split a 1,000 ps hop (``ring_out`` 700 ps,
       ``ring_in`` 370 ps). Kept at 909 ps, the sender has 179 ps, and
       ``u_ring_stop/ring_out[18]`` needed 206.5 ps at placement, on a path
       whose hold buffers rule out upsizing.
     - blocking
     - Every budgeted slice port is worked out again at 909 ps (plan, Slice
       budgets at 0.909 ns): ``ring_out`` 609 ps, ``ring_in`` 370 ps, the
       receiver 509 ps.
     - Slice placed timing at 0.909 ns (``grade-place-1``: the sender keeps
       +66.8 ps), and flat timing of every ring hop, S3 to S4 included, at SS
       and FF, which waits for the routed hub.
   * - R15
     - One spare flit register fed all four wavefront ports' output muxes,
       with the W and E pins about 450 um apart: ``show_spare[3]`` to
       ``wf_w_out_data[1]`` had +11.2 ps at 1.0 GHz, about -80 ps at
       0.909 ns.
     - serious
     - A spare register and a select for each port, placed with its slot
       register at the port's pins; the registered select is the only logic
       after a port register; the hop stays at 4 cycles.
     - Hub placed timing at 0.909 ns on every ``wf_*_out`` path
       (``grade-1``: -1.7 to +18.6 ps with ideal clocks, once each port's
       ready also selects in a cell at its pins); ``test=wavefront``,
       ``test=wave_cut`` and the hop figure of 4 unchanged.
   * - R16
     - The AXI request word crossed from ``axi_clk`` to ``clk`` over about
       200 um in one ``clk`` cycle (+7.4 ps at 1.0 GHz, about -84 ps at
       0.909 ns), and the registered ``rst_n`` reached ``u_slice3`` with
       +17.2 ps (about -74 ps).
     - serious
     - The request is registered on the core side beside ``u_regs`` and
       ``u_summary``, and the core reset gets a register stage near the
       slices, every slice leaving reset in one cycle. The bench's latencies
       are kept.
     - Hub placed timing (``grade-1``: the request into the summary at
       +119.7 ps, no reset path among the worst classes); flat timing at
       0.909 ns waits for the routed hub; ``test=regs``, ``test=core_reset``
       and ``test=axi_reset`` unchanged and passing.
   * - R17
     - The slice floorplan derived its core from synthesis, so about 80 um2
       of growth at the faster clock would have given a 99.36 um slice and a
       die outside both locked die-area goals.
     - serious
     - The floorplan takes the frozen 95.04 um core as a fixed figure, and
       the placed utilization is watched against 50.8% to 53.2%.
     - sign-off's goals on die area at both levels (slice passes in
       ``grade-1``), and the target check on slice utilization (51.5%
       placed).
   * - R18
     - Sign-off holds each port register's clock arrival within 5% of the
       period of the mean arrival: 45.4 ps at 0.909 ns against 50 ps. The
       slice's first sign-off had passed with 49 ps.
     - minor
     - The bound is stated in the plan, and the clock tree stage of each
       level reports the port registers' spread against it.
     - sign-off's ``clocks`` check at both levels (slice passes in
       ``grade-1``, port registers within 27.3 ps of the mean; the hub's
       clock tree stage reads 26.1 ps).
