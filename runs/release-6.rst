Sixth make signoff: release 1.0
===============================

``make signoff SIGNOFF_RELEASE=1`` (``scripts/signoff.sh``) was started at
commit e359726 at 17:24 UTC in a fresh clone with an empty ``build/``, on a
newly replaced machine of the same kind (15 cores, 48 GB), with
``SIGNOFF_CORES`` at 8, an empty ``HOME`` and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` in the environment. It ran once, in one
pass, from the empty build folder to both levels' verdicts under the
release bars, and ended at 20:04 UTC (2 h 40 min).

Steps
-----

Each line is the step's status file in ``build/release/`` (seconds)::

   slice-layout       passed 1921     make slice-final: synthesis to GDS
   slice-abstract     passed 72
   slice-signoff      passed 524      SIGNOFF PASS
   slice-release      passed 629      SIGNOFF PASS under the release bars
   xcheck             passed 2
   scan-shift-slice   passed 55
   scan-shift-bad     passed 110
   hub-layout         passed 3788     make hub-final: synthesis to GDS
   handoff            passed 442
   scan-shift-hub     passed 180
   flat-timing        passed 768      all four mode and corner runs pass
   flat-clock         passed 272
   flat-bad           passed 332
   hub-signoff        passed 1559     SIGNOFF PASS
   check-targets      passed 11
   check-targets-bad  passed 149
   handoff-check      passed 84
   handoff-check-bad  passed 108
   hub-release        passed 1492     SIGNOFF PASS under the release bars
   signoff: 19 passed, 0 failed

Verdicts::

   SIGNOFF PASS lbist_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lbist_slice: 28 passed; ... (the --release run)
   SIGNOFF PASS lbist_hub: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS lbist_hub: 29 passed; ... (the --release run)

``lock`` reads N/A in the clone, which has no lock folder beside it. In the
working checkout, ``signoff run ... --only lock`` passes at both levels on
the same limits files (2 of 2 items each).

What the run shows
------------------

Every figure equals that of ``release-5``'s second pass, and the two GDS
streams give the same layout picture byte for byte. The hub's detailed
route ended clean by the router's own count, so the route stage's new
failure on violations (commit e359726) ran on the hub for the first time
and let it through::

   route: detailed route ended with 0 violations

The ECO repeated release-5's: three LVT-to-SLVT swaps on the path from
``u_wavefront/show_spare[3]`` to ``wf_w_out_data[1]`` (setup -8.7 ps
before, 0.0 ps after, in the stage's reading), one driver sized up for slew
(the buffer before ``u_corridor/mesh_n_out[141]``), no hold buffers, a
``DRT-1231`` stop at ``u_summary/records[31][6]/SE`` (net ``net14427``) in
the first attempt, and a clean second attempt in a session of its own::

   eco: 1 nets named by DRT-1231 lose their wires: net14427
   eco: detailed route ended with 0 violations
   final: setup WNS 0.0 ps, TNS 0.0 ps at SS

The slice's sign-off figures: setup +23.0 ps at SS, hold +1.8 ps at FF,
29,444 synthesized and 31,671 placed cells, 4,225.4 um2 of cell area,
204,254 um of wire, 12.65 mW, IR drop 0.35% on VDD and 0.53% on VSS
(3.7 mV) against 0.75%.

The hub's (``figures`` line and report): setup met at SS in both modes
(the worst SS path, 0.0 ps, is the borrowing path from ``u_slice2`` into the
lockup latch ``scan_lockup_out_2``; ``wf_w_out_data[1]`` +11.2 ps), hold
+8.3 ps at FF, TT setup +41.8 ps, IR drop 1.51% on VDD and 1.88% on VSS
(13.1 mV, at ``u_slice7``) against 2.25%, 116.1 mW with the eight slices,
22,482 synthesized and 31,690 placed cells, 3,944.6 um2 of cell area,
402,419 um of wire, worst slew 0.299 ns against 0.32 ns, 0 routing
violations, opens or shorts. The DRC deck ran on 212 of the die's 1,058
windows, as in every earlier run.

Flat timing over both levels with every copy's SPEF (``flat-timing-9``):

=====  ======  ============================================================
mode   corner  result
=====  ======  ============================================================
func   SS      pass: top +15.5 ps (``show_spare[3]`` to ``wf_w_out_data[1]``),
               slices +23.0 ps
func   FF      pass: top hold +8.3 ps, slices +3.9 ps
shift  SS      pass: top +4,759.6 ps setup and +36.5 ps hold, slices
               +24.2 ps hold
shift  FF      pass: top hold +8.3 ps, slices +3.9 ps
=====  ======  ============================================================

The flat clock passes (``flat-clock-8``): at SS insertion 488.5 ps
(``u_slice6``), skew 78.2 ps, tap spread 7.6 ps (``u_slice3`` 246.2 to
``u_slice6`` 253.8 ps); at FF 322.8 ps, 61.1 ps and 5.1 ps. The hub's own
report at its final stage gives taps from 257.3 to 265.2 ps (spread
8.0 ps) and 4,042 top clock pins from 447.6 to 493.9 ps (mean 463.7 ps)
at SS, with the SDC's 5% late derate.

The target checks pass (``check-targets-8``): SLVT 0.14% of the slice's
cells, 0.93% of the hub's and 0.22% flat; hold buffers 3.45%, 7.59% and
3.88% of cell area; slice utilization 51.51% placed; outline 2.0000;
widest channel 10.03 um; no pin on a wrong side. Each of their bad cases
fails, as do flat timing's and scan shift's. All four slice chains and all
eight hub chains shift (``scan-shift-8``).

The hand-off views were written and read back at SS in the run. After it,
``make handoff-check`` was run on the same views at SS, TT and FF (commit
f994eca, which added the corners), and all twelve sessions passed; the
figures are in the integration notes. A second ``make handoff`` from the run's
final files, after commit f994eca, with each Liberty view's library comment
filled in by ``scripts/handoff_lib_comment.tcl`` (what the view leaves
out), gave every view the same as the run's apart from that comment, and
the same four SDCs, and ``make handoff-check`` passed on it at all three
corners. ``make handoff-clock-path`` on the
same views gives the hub view's clock tree path as 219.9 ps (min) and
240.2 ps (max) at SS, the earliest clock pin and the latest slice ``clk``
pin.

Release 1.0
-----------

This run is release 1.0: commit e359726, both levels ``SIGNOFF PASS``
plainly and under the release bars, every project check passed, from an
empty build folder in one pass. The README's table and the runs table come
from it. Commits after e359726 change no stage of the flow: they add the
route guard's test (``make route-guard``), the hand-off check's TT and FF
sessions, and documents.

Not run or not met
------------------

- The DRC deck ran on 212 of the hub's 1,058 windows and 36 of the
  slice's 100 in the run. After it, ``signoff run ... --only drc --seed N``
  on the same GDS drew other windows: seeds 2, 3 and 4 on the hub (212
  windows each, 1,781 to 1,816 s at 4 cores) and seeds 2 and 3 on the
  slice (36 each); every run passed. How far the draws overlap was not
  worked out, so the windows checked are at least 212 and at most 848 of
  the hub's 1,058, and at least 36 and at most 108 of the slice's 100.
  The router's own count and sign-off's routing check cover the whole die.
- The route and ECO stages' failure on violations has been seen to fail
  only on made-up router logs, with the router stubbed
  (``make route-guard``), not on a routed database with violations.
- The TT corner has no flat run, and no hand-off Liberty view was compared
  with flat timing at its corner.
- The register files and the log RAM have typical views only, so every
  figure through them is an estimate.

.. figure:: images/lbist_hub-final-release-6.png

   The assembled hub from the run's GDS: M5 (blue), M6 (yellow) and M7
   (magenta), made by ``flow/lbist_slice/image_final.py`` as in
   ``make hub-image-final``.
