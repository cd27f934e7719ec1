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

The second pass was still running when this record was first written.

Not run or not met
------------------

- No single pass from an empty build folder has given both verdicts as
  PASS: the first pass here gave the hub's setup miss, and its fix was
  judged on a copy and then run as a second pass on the same build.
- ``make hub-route`` still does not fail on a detailed route that ends
  with violations (the ECO stage now does, and the final stage takes the
  ECO's database). The change was left out of this run, since it would
  have routed the hub again.
- Release 1.0 is not cut.
