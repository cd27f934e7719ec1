Slice, third pass: the ECO's repairs ahead of routing
=====================================================

The second pass closed the slice only by an ECO on the routed database
(``runs/lbist_slice-eco.rst``): tie cells, port buffers, repair with
margins, and a full reroute, 75 minutes on top of the 84-minute route. None
of it needs routed wires, so the global-route stage now does the same before
routing (``flow/lbist_slice/route_global.tcl``, with the ties and port
buffers in ``flow/lbist_slice/port_buffers.tcl``, which the ECO also reads),
and ``make slice-final`` takes the routed database (``SLICE_FINAL_FROM``
is ``route``; the ECO stays as a stage for what a route still misses).

The margins are the ECO's, with the two changes its sign-off called for:

- ``repair_design`` keeps 20% of slew and capacitance in hand (the ECO's
  10% left two picker pins at 0.3227 ns against 0.32 once rerouted);
- ``repair_timing`` for setup keeps 20 ps, SLVT allowed, flops and clock
  gates at their size;
- hold: an RVT buffer ahead of each endpoint under a 10 ps margin at FF
  whose setup slack exceeds 60 ps, for up to four rounds (3 ps before; the
  ECO's 6 ps margin left +0.6 ps at sign-off).

Run
---

From the kept tree (``cts.odb`` of the second pass, whose route this
session's clean checkout reproduced bit for bit; record ``release-1``), in a
copy of the build folder, 8 threads::

   grt: 45 port buffers
   worst slack max -48.04         (after the global route, before repair)
   worst slack min -23.66
   [INFO RSZ-0034] Found 40 slew violations.
   [INFO RSZ-0038] Inserted 75 buffers in 38 nets.
   [INFO RSZ-0094] Found 28 endpoints with setup violations.
   hold round 0: 650 endpoints
   hold round 1: 84 endpoints
   hold round 2: 7 endpoints
   hold round 3: 0 endpoints
   hold: 741 buffers

Global route to the stage's end: setup +19.6 ps at SS, and one hold
endpoint at -4.9 ps (``rst_n`` into ``u_sequencer/u_fail_count``), which
the rounds skip because its setup slack is under 60 ps. Detailed routing
took 77.7 minutes beside the hub's route, with no marker left. The final
stage's report, with the extracted SPEF at both corners, read setup +7.8 ps
(``u_checker/alive_q[441]``) and hold +0.6 ps; design area 4,932 um2, 55%
utilization.

Rebuilt by make signoff
-----------------------

The clean ``make signoff`` of record ``release-2`` rebuilt the slice from
committed files at 8 threads. Its abstract step then built the slice a
second time, since the macro views' copies were dated in whole seconds,
before their stamp (fixed after the run: the views' rule touches them). The
two builds gave the same databases, bit for bit, and the same as the trial's
figures::

   cc9e3d7cf0eba984c07a5b4476dbb4cd  route.odb (both builds)
   1abc262547b38fd8fcc3eeaf72eef5f8  trim.odb
   bbbf339d2fc453bdfe86033ad047d5f2  final.odb

The first build's route took 44 minutes, beside the CI run of this commit;
the second 54, beside nothing. The route's markers fell from 11,402 after
the first pass to 2 by the 28th and none after the 32nd.

Trim stage (``trim.log``)::

   trim: u_picker/g_half\[0\].u_half/_1399_ AOI211x1_ASAP7_75t_L -> AOI211x1_ASAP7_75t_SL
   trim: 1 drivers of pins over 0.30 ns at SS now SLVT
   trim: setup WNS 7.8 ps before, 7.8 ps after at SS; hold WNS 0.6 ps before, 0.6 ps after at FF

Pins it found over 0.30 ns at SS on the routed SPEF (``reports/trim_slew.txt``,
before the swap)::

   u_picker/g_half[0].u_half/_1896_/A2   300.00  321.11  -21.11 (VIOLATED)
   u_picker/g_half[0].u_half/_1400_/B    300.00  321.10  -21.10 (VIOLATED)
   u_picker/g_half[0].u_half/_1399_/Y    300.00  316.04  -16.04 (VIOLATED)

Final stage, worst setup path at SS (``reports/final_setup.txt``)::

   worst slack max 7.80
   Startpoint: u_checker/alive_q[441]$_DFF_P_
   Endpoint: u_checker/history_q[68]$_DFF_P_
     227.1  clock network delay (propagated), launch
     ... AND4x1, AND5x1, AND4x1 x2, AND5x1, OR2x2, NAND2x1, BUFx2 x2, AND2x2
    1145.8  data arrival time
    1153.6  data required time (capture clock 194.3, uncertainty -30.0,
            CRPR +8.2, setup -18.9)

Hold at FF: +0.63 ps, ``rst_n`` into ``u_sequencer/u_fail_count``. Clock
(``reports/final_clock.txt``): at SS the widest pair is 243.3 ps at a
checker register against 68.9 ps at the history clock gate's input; the
gate's own registers are balanced behind it. Vt (``reports/final_vt.txt``):
29,653 LVT, 2,111 RVT, 19 SLVT cells; hold buffers 155.0 um2, 3.7% of
the cell area.

.. image:: images/lbist_slice-final.png

Routed slice from ``final.gds`` (M3 green, M4 red, M5 blue): the three SRAMs
stand along the bottom edge, and the M5 straps run upright over the whole
core.

Leaf buffers beside their registers (trial)
-------------------------------------------

The sign-off's one miss, clock slew at eight ``u_regs`` registers, came
from the tree: the legaliser had left their leaf buffer 11.6 um west of
them, across bank 1's register file, and the global route took the net
round the macro on M2 and M3. A probe of the final database found eight
leaves more than 8 um from their registers' mean, all near ``u_regs``,
where the rows are full; an SLVT buffer on the worst leaf read 67.4 ps at
SS, 3.0 ps better, so no trim could mend it. The CTS stage now puts such a
buffer back at its registers' mean, fixed for one more legalisation, so
that the logic in its way moves instead (``flow/lbist_slice/cts.tcl``,
commit 6ec1a79).

A trial from this run's ``place.odb``, in a copy of the build folder:

- CTS: the eight buffers moved back (9.0 to 13.1 um); slack after the tree
  +39.1 ps setup, -23.6 ps hold, as before.
- Global route: 628 hold buffers in three rounds (741 before); setup
  +19.6 ps, hold +9.8 ps at the stage's end (-5.0 before); the worst leaf's
  guides stay beside its registers, and one leaf is still over 8 um from
  its registers' mean.
- Detailed route at 4 threads, not the flow's 8, beside the hub's route:
  114 minutes, no marker after the ninth pass. At 4 threads the routing
  differs from the flow's, so this trial is not the database that
  ``make signoff`` would build.
- Trim and final: one AOI211x1 to SLVT; setup -0.8 ps, hold +6.9 ps in
  the flow's report.
- ``signoff run signoff/lbist_slice.toml --only clocks,slack,electrical``:
  clock slew passes (the check asks for the pending row to go, which
  stays until a full run), electrical passes, hold +1.7 ps, and setup
  misses by 0.8 ps at SS on 13 endpoints, ``u_checker/alive_q[441]`` to
  ``u_checker/history_q[73]``, the path that had +7.2 ps in the release.

The fix mends the clock slew. The checker's ``alive_q`` to ``history_q``
paths sit within a few picoseconds of zero in every pass, and a move of
the tree's leaves shifts them; the next pass wants more setup margin
there before it is routed at the flow's thread count.
