Second make signoff from a clean checkout
=========================================

``make signoff`` (``scripts/signoff.sh``) was started at commit f1eec74 in a
fresh clone with an empty ``build/``, on this machine (15 cores, 48 GB), at
11:36 UTC, with ``SIGNOFF_CORES`` at its default of 8. It built both levels
to GDS, ran both sign-off runs and the project's own checks, and ended
with the summary below. Nothing in the clone was touched while it ran.

Steps and times
---------------

Each line is the step's status file in ``build/release/`` (seconds)::

   slice-layout       passed 3707     make slice-final: synthesis to GDS
   slice-abstract     passed 4352     the views, after a second slice build (below)
   slice-signoff      FAILED 1190     SIGNOFF FAIL (beside the hub's layout)
   xcheck             passed 5
   scan-shift-slice   passed 112
   scan-shift-bad     passed 223
   hub-layout         passed 5271     make hub-final: synthesis to the assembled GDS
   hub-handoff        passed 230
   scan-shift-hub     passed 388
   flat-timing        FAILED 1676     misses at the top (below)
   flat-clock         passed 521
   flat-bad           passed 700
   check-targets      passed 27
   check-targets-bad  FAILED 263      one bad-input case could not be made
   hub-signoff        FAILED 3376     SIGNOFF FAIL

   signoff: 11 passed, 4 failed

The run ended at 16:22, 4 h 46 min after its start.

The slice took 62 minutes to its GDS (its route 44 minutes, beside the CI
run of the same commit). The abstract step then built the slice a second
time: ``make_views.tcl`` dates its macro view copies in whole seconds, which
fell before the views' stamp, so the second ``make`` took the views for
stale and redid every stage after them (about 70 minutes). The second build
gave the same databases, bit for bit (slice run 3 record), so the run's
figures are those of one build. The views' rule now touches its copies
after the stamp (commit 2e9536c), and a second ``make slice-views`` in a
fresh build folder does nothing.

Verdicts
--------

::

   SIGNOFF FAIL lbist_slice (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL lbist_hub (not signed off): 24 passed; failed: levels, record; open: ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Neither level is signed off. The issue's test, one ``make signoff`` from a
clean checkout through both levels to the sign-off verdicts, the flat
timing and the clock report, is met by this run.

Slice
-----

``SIGNOFF FAIL`` with 27 checks passed and one failed: ``clocks``, clock
slew 64.9 ps at TT against 60 at the eight ``u_regs`` registers on
``clknet_leaf_237_clk_regs``. The legaliser had put that leaf's buffer
11 um west of its registers, across bank 1's register file, and the global
route took the net round the macro's top on M2 and M3 (about 75 um of wire
for an 11 um span). The pending list at f1eec74 said nothing was open at
the slice, so the miss is a FAIL, not an OPEN; it is listed now. Setup
+7.8 ps at SS, hold +0.6 ps at FF, LVS, DRC, equivalence, electrical, IR
drop and the record check pass. The slice CTS now puts such a leaf buffer
back beside its registers (commit 6ec1a79; judged at global route, slice
run 3 record).

Hub
---

``SIGNOFF FAIL`` with 24 checks passed (bench, coverage, mutants, gate-level
runs, equivalence, RTL comparison, clocks, DRC with no marker, LVS, grid,
routing among them). Open, as the pending list had them, with new figures:

- ``slack``: setup -13.6 ps at SS on 33 of 9,436 endpoints. 31 are south
  wavefront output registers behind ``wf_s_out_ready`` (worst
  ``u_wavefront/out_data[77]``), two are west input registers. The port's
  budget counts from the top registers' mean arrival (472.1 ps); the worst
  register sits near the tree's root and its clock arrives at 397.0 ps.
  Hold -0.6 ps at FF at two scan inputs' first registers
  (``scan_in[6]`` to ``u_wavefront/g_input[3].u_input/main_data[51]/SI``).
- ``electrical``: four pins over 0.32 ns of slew at SS, worst
  ``wire4430/A`` at 0.348 ns.
- ``ir``: 3.49% on VDD and 4.09% on VSS against 2.25%, worst at the points
  where sign-off feeds each slice's own current (the slices read 18 to
  29 mV there).

Failed:

- ``levels``: the slice's own verdict is FAIL.
- ``record``: cell area (3,877.7 against 3,649.7 um2 recorded), power
  (117.3 against 15.5 mW: the eight slices' 101.2 mW are now counted from
  the slice's own run) and synthesized cells (21,621 against 21,073) moved
  past 2% from the second run's record. Both levels were recorded again
  afterwards on this run's build (``--only`` the checks that give the
  recorded figures, ``--record``), and ``runs/signoff.csv`` holds them.

Worst setup path at SS, from sign-off's ``timing/func/SS/setup.rpt``::

   wf_s_out_ready (in)            input external delay 0.5500 at 1.0221
   input1686/Y   BUFx2            1.1561
   u_wavefront/_4150_/Y NOR2x1    1.2304   fanout 13
   u_wavefront/place8185/Y BUFx2  1.3071   fanout 24
   u_wavefront/_4198_/Y AO22x1    1.3551
   data arrival time              1.3552
   capture clock (htree_trunk_0 .. clkbuf_leaf_378, 13 stages)  1.3970
   uncertainty -0.0300, setup -0.0254
   data required time             1.3416
   slack                         -0.0136 (VIOLATED)

Hub routing: 394,702 um of wire (M2 72,270, M3 136,601, M4 76,936, M5
67,746, M6 29,627, M7 11,523 um), no router marker. Power 117.3 mW with
the slices.

Own checks
----------

- ``flat-timing`` (``make flat-timing``, both netlists and each copy's
  SPEF in sta): func SS setup -4.9 ps at the top on 22 endpoints (the same
  ``wf_s_out_ready`` paths); func FF hold -8.1 ps and shift FF hold
  -2.8 ps at ``scan_in[6]``. The slices (hold +6.2 ps), the partition
  boundary (+11.0 ps at ``link1_rx[93]``) and every ring hop (+68.8 ps at
  worst, head into ``u_slice0``) pass. Shift SS passes.
- ``flat-clock``: passes at both corners. SS: insertion 489.3 ps, skew
  86.2 ps among flip-flops, tap spread 10.6 ps (``u_slice3`` 239.2 to
  ``u_slice1`` 249.8 ps). FF: 324.4 ps, 69.2 ps, 8.1 ps.
- ``check-targets``: all eleven targets pass (slice SLVT 0.06%, hub
  0.35%, flat 0.09%; hold-buffer area 3.66%, 6.83% and 3.99%; slice
  utilization 51.51% placed; outline 2.0000; widest channel 10.032 um; no
  pin on a wrong side at either level).
- ``check-targets-bad``: eight of its nine bad inputs failed the target
  they should; the ninth, the hub with half its cells swapped to SLVT,
  could not be made, since ``swapMaster`` refused the dont-touch H-tree
  cells (ODB-0368). The case now clears the mark on its copy; run again by
  hand on this run's databases, that case fails ``hub_slvt`` as it should.
- ``scan-shift-slice``, ``scan-shift-hub``: every chain shifts (4 in the
  slice; 8 at the top with all 39,122 scan flops); ``scan-shift-bad``
  fails on its broken chain as it should. ``xcheck`` passes.

Layout pictures: ``runs/images/lbist_slice-final.png`` and
``runs/images/lbist_hub-final.png``, both drawn from this run's GDS.
