Fifth make signoff
==================

``make signoff SIGNOFF_RELEASE=1`` (``scripts/signoff.sh``) was started at
commit 925bad3 at 10:20 UTC in a fresh clone with an empty ``build/``, on
a new machine of the same kind (15 cores, 48 GB), with ``SIGNOFF_CORES``
at 8 and nothing else running for most of it. It ran in two passes in the
same clone: the first pass from the empty build folder to both levels'
verdicts, and a second pass at commit 2d7b2e4, which changed only the hub's
ECO stage.

First pass
----------

The first pass ran every step, from the empty build folder, in 2 h 50 min
(10:20 to about 13:10). Each line is the step's status file in
``build/release/`` (seconds)::

   slice-layout       passed 1801     make slice-final: synthesis to GDS
   slice-abstract     passed 62
   slice-signoff      passed 525      SIGNOFF PASS
   slice-release      passed 607      SIGNOFF PASS under the release bars
   xcheck             passed 3
   scan-shift-slice   passed 59
   scan-shift-bad     passed 106
   hub-layout         passed 3629     make hub-final: synthesis to GDS
   handoff            passed 379
   scan-shift-hub     passed 136
   flat-timing        passed 668      all four mode and corner runs pass
   flat-clock         passed 213
   flat-bad           passed 260
   check-targets      passed 10
   check-targets-bad  passed 134
   handoff-check      passed 72
   handoff-check-bad  passed 98
   hub-signoff        FAILED 1361     SIGNOFF FAIL
   hub-release        FAILED 1345     SIGNOFF FAIL

This machine is about 2.5 times as fast as the one of ``release-4`` on the
same steps (slice to GDS 30 min against 74), and every database and figure
of the first pass equals ``release-4``'s: the same global route (0
overflow, 11.08% usage), the same routed hub, the same ECO with its
``DRT-1231`` stop at ``u_summary/records[31][6]/SE`` and 16 violations
after the retry in the same session, and the same final setup reading::

   final: setup WNS -8.7 ps, TNS -8.7 ps at SS

The hub's sign-off run::

   OPEN  slack        29 of 30 items passed
           fail output_setup/func/SS: -0.004091 ns (at least 0), u_wavefront/show_spare[3]$_SDFF_PN0_/QN to wf_w_out_data[1]; 1 of 1739 endpoints miss
   FAIL  routing      5 of 6 items passed
           fail pending/*: nothing fails under the pending row lbist_hub:routing: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row lbist_hub:drc: remove the row
           note: the deck ran on 212 of the die's 1058 windows; --seed draws others
   SIGNOFF FAIL lbist_hub (not signed off): 26 passed; failed: routing, drc; open: slack

So sign-off's own routing check and the DRC deck's windows found nothing
under the two rows that the pending list held for the router's 16 spacing
violations; the deck ran on a fifth of the die's windows, and the router's
own count is the one that names them. The one real miss is setup at
``wf_w_out_data[1]``, 4.1 ps, which no stage repaired.

Diagnosis and fix (commit 2d7b2e4)
----------------------------------

Setup. The path runs from the wavefront's ``show_spare[3]`` register
through the select tree of the 66-bit output mux to the port, which has
550 ps of output delay counted from the top registers' mean arrival. The
ECO stage sized drivers for slew and buffered hold, but did nothing for
setup. It now swaps the logic cells of each worst path under 5 ps of setup
slack at SS from LVT to SLVT, the slowest stage first, and times the paths
again. The kit's SLVT and LVT abstracts differ only in the threshold
implant layers of the obstructions (the two libraries' LEF macros compared
line by line for AO22x1, BUFx4f, NOR2x1 and INVx2), so no wire is routed
again. Flip-flops, latches, clock gates, dont-touch cells and the 3,452
cells on hold paths under 20 ps at FF (listed by ``eco_hold.tcl`` in its
FF session) keep their threshold. On this run's routed hub it swapped
three cells::

   eco: setup WNS -8.7 ps at SS before the threshold swaps
   eco: u_wavefront/_3318_ NAND2x1_ASAP7_75t_L to NAND2x1_ASAP7_75t_SL on the path to wf_w_out_data[1]
   eco: u_wavefront/_3319_ OA21x2_ASAP7_75t_L to OA21x2_ASAP7_75t_SL on the path to wf_w_out_data[1]
   eco: place9042 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL on the path to wf_w_out_data[1]
   eco: 3 cells to SLVT on paths under 5 ps of setup at SS; setup WNS 0.0 ps after

(``setup WNS 0.0`` is the stage's clipped reading: no endpoint is left
under 5 ps.) Two trials on the way crashed in an STA assertion: path
objects read after a swap, and then after a property query, are freed.
The stage now reads a round's paths whole before it queries or swaps.

Routing. The same ``DRT-1231`` came on the same untouched pin in
``release-4`` and here, with and without hold buffers, so it belongs to
the routed database. A second ``detailed_route`` in the same session
routed that net but ended with 16 spacing violations between supply
straps and clock trunk nets that the ECO had not touched. Each attempt is
now a session of its own (``eco_route.tcl``) from the edited database,
with the wires of every net that ``DRT-1231`` has named destroyed and
routed again from new guides, at most three attempts; the stage fails on
any violation that the router counts after its last iteration. On a copy
of this run's routed hub (the same scripts, at the same thread counts)::

   eco: detailed route stopped with DRT-1231 at u_summary/records\[31\]\[6\]$_DFFE_PP_/SE (net net14427)
   eco: 1 nets named by DRT-1231 lose their wires: net14427
   [INFO DRT-0199]   Number of violations = 25.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed route ended with 0 violations

The pending rows for the hub's slack, routing and DRC were taken out
before the second pass, since sign-off found nothing under the last two
and the ECO now repairs the first.

Second pass
-----------

The second pass started at 15:21 in the same clone, at commit 2d7b2e4.
Every stage whose inputs were unchanged by content was kept (the whole
slice, and the hub through detailed routing); the hub's ECO, final stage
and GDS ran again, and then every sign-off and check step of the script.

It ended at 16:42 (81 minutes), with every step passed::

   slice-layout       passed 0        nothing to do
   slice-abstract     passed 56
   slice-signoff      passed 510      SIGNOFF PASS
   slice-release      passed 479      SIGNOFF PASS under the release bars
   xcheck             passed 2
   scan-shift-slice   passed 46
   scan-shift-bad     passed 96
   hub-layout         passed 1715     ECO, final stage and GDS
   handoff            passed 199
   scan-shift-hub     passed 134
   flat-timing        passed 606      all four mode and corner runs pass
   flat-clock         passed 204
   flat-bad           passed 253
   check-targets      passed 11
   check-targets-bad  passed 134
   handoff-check      passed 74
   handoff-check-bad  passed 98
   hub-signoff        passed 1264     SIGNOFF PASS
   hub-release        passed 1278     SIGNOFF PASS under the release bars
   signoff: 19 passed, 0 failed

Verdicts::

   SIGNOFF PASS lbist_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lbist_slice: 28 passed; ... (the --release run)
   SIGNOFF PASS lbist_hub: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS lbist_hub: 29 passed; ... (the --release run)

``lock`` reads N/A in the clone, which has no lock folder beside it; in the
working checkout the limits files match the lock.

The ECO of the second pass did what the copy did: the same three SLVT
swaps, one driver sized, the ``DRT-1231`` stop in the first attempt, and a
clean route in the second::

   eco: detailed route ended with 0 violations
   final: setup WNS 0.0 ps, TNS 0.0 ps at SS

Hub figures from its sign-off run (``figures`` line and report): setup
met at SS in both modes (the worst SS path, 0.0 ps, is the borrowing path
from ``u_slice2`` into the lockup latch ``scan_lockup_out_2``), hold
+8.3 ps at FF, TT setup +41.8 ps, IR drop 1.88% (13.1 mV, worst rail)
against 2.25%, power 116.1 mW with the eight slices, 31,690 placed cells,
3,944.6 um2 of cell area, 402,419 um of wire, mutants 96.7% and 85.0% in
control. The DRC deck ran on 212 of the die's 1,058 windows, as in every
earlier run.

Flat timing over both levels with every copy's SPEF:

=====  ======  ============================================================
mode   corner  result
=====  ======  ============================================================
func   SS      pass: top +15.5 ps (``show_spare[3]`` to ``wf_w_out_data[1]``, was +0.2)
func   FF      pass: top hold +8.3 ps
shift  SS      pass: top +4,759.6 ps setup, +36.5 ps hold
shift  FF      pass: top hold +8.3 ps
=====  ======  ============================================================

The flat clock passes: at SS insertion 488.5 ps (``u_slice6``), skew
78.2 ps, tap spread 7.6 ps (``u_slice3`` 246.2 to ``u_slice6`` 253.8 ps);
at FF 322.8 ps, 61.1 ps and 5.1 ps. The hub's own clock report at its
final stage gives taps from 257.3 ps (``u_slice3``, ``u_slice4``) to
265.2 ps (``u_slice6``), tap spread 8.0 ps, and 4,042 top registers from
447.6 to 493.9 ps (mean 463.7 ps) at SS.

The target checks pass (hub SLVT 0.93%, hub hold-buffer area 7.59%, the
rest as in ``release-4``), and each bad case fails. Every scan chain
shifts. The hand-off views were written and read back.

The commits from 925bad3 to 2d7b2e4 change only ``flow/lbist_hub/eco.tcl``,
``eco_hold.tcl``, ``eco_route.tcl`` (new), the ECO's stamp list and a
comment in ``flow/lbist_hub/rules.mk``, and ``signoff/pending``; no stage
before the ECO reads any of them, so each stage kept from the first pass
has the inputs that a clean checkout of 2d7b2e4 gives it. That is an
argument from the content stamps, not a run.

.. figure:: images/lbist_hub-final-release-5.png

   The assembled hub of the second pass from its GDS: M5 (blue), M6
   (yellow) and M7 (magenta), made by ``flow/lbist_slice/image_final.py``
   as in ``make hub-image-final``.

Not run or not met
------------------

- No single pass from an empty build folder has given both verdicts as
  PASS: the first pass here gave the hub's setup miss, and its fix was
  judged on a copy and then run as a second pass on the same build.
- ``make hub-route`` did not fail on a detailed route that ends with
  violations in this run (the ECO stage does, and the final stage takes
  the ECO's database). The change was left out of this run, since it would
  have routed the hub again; it was committed after the run, with the
  ECO's count and test, and has not yet run on the hub. Neither stage's
  failure on violations has been seen to fail on a bad input.
- Release 1.0 is not cut: the release is to come from one pass at one
  commit, which this record does not show.
