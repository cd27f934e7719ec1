Fourth make signoff
===================

``make signoff SIGNOFF_RELEASE=1`` (``scripts/signoff.sh``) was started at
commit e1b4e9f at 01:58 UTC in a fresh clone with an empty ``build/``, on
this machine (15 cores, 48 GB), with ``SIGNOFF_CORES`` at 8. It ran in two
passes in the same clone, because the hub's ECO stage had to be mended
while it ran. Nothing else was built in the clone.

Passes
------

First pass, from the empty build folder:

- The slice was built to GDS, its views written, and its sign-off gave
  ``SIGNOFF PASS``, plainly and under the release bars. Its routed
  database and GDS are bit for bit those of ``release-3``.
- The hub was built through detailed routing (03:12 to 05:16). A copy of
  this run's hub, built beside it from ``release-3``'s identical slice
  (same synthesized netlist, same ``route.odb`` checksum), ran about an
  hour ahead and showed two faults in the ECO stage:

  #. Its detailed route stopped with ``DRT-1231`` (``Pin
     u_summary/records\[31\]\[6\]$_DFFE_PP_/SE does not have access
     point``) on a net that the ECO had not touched. The ECO now destroys
     that net's wire and routes again (commit af5c6eb). The clone was moved
     to that commit at 05:02, while the hub's detailed route ran, before
     the ECO stage started. The commit changed no file that an earlier
     stage reads.
  #. With that mended, the ECO's route ended with 72 violations (15 shorts,
     23 spacing, 27 end-of-line keep-outs and others), all around the 50
     hold buffers that it had put at wavefront input registers. Every one
     of those 50 registers already held 15.5 to 24.9 ps at FF, since the
     hold stage keeps 25 ps there before routing; the ECO asked 25 ps
     again. The ECO now holds those registers to 12 ps, which covers the
     9.7 ps by which flat timing read that path below the hub alone in
     ``release-3`` (commit 0532f6a).

  The first pass was stopped at 06:32, during the ECO's route.

Second pass, at commit 0532f6a in the same clone, from 06:33: every stage
whose inputs were unchanged by content was kept (the whole slice, and the
hub through detailed routing). The hub's extraction, ECO and final stage
ran again, and then every sign-off and check step of the script.

Each line is the step's status file in ``build/release/`` (seconds). The
slice's steps are the first pass's; the second pass ran them again, with
the same verdicts (its slice layout step found nothing to do)::

   slice-layout       passed 4431     make slice-final: synthesis to GDS
   slice-abstract     passed 119
   slice-signoff      passed 1442     SIGNOFF PASS
   slice-release      passed 2225     SIGNOFF PASS under the release bars
   xcheck             passed 12
   scan-shift-slice   passed 171
   scan-shift-bad     passed 396
   hub-layout         passed 4114     second pass: extraction, ECO, final stage and GDS
   handoff            passed 851
   scan-shift-hub     passed 328
   flat-timing        passed 1576     all four mode and corner runs pass
   flat-clock         passed

Verdicts
--------

::

   SIGNOFF PASS lbist_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lbist_slice: 28 passed; ... (the --release run, build/signoff/release_slice)

``lock`` reads N/A in the clone, which has no lock folder beside it; in the
working checkout the limits files match the lock.

The hub's own sign-off run on this build was started at about 08:45 and
was stopped before it gave a verdict, when the working session ended; the
machine was then replaced and the build folder went with it. No hub
verdict exists for this build.

Slice
-----

All 28 checks pass in both runs, plain and under the release bars: setup
+23.0 ps at SS, hold +1.8 ps at FF (shift mode), clock slew 48.1 ps at TT,
electrical, DRC with no marker, LVS, IR drop 0.35% and 0.53%, power
12.65 mW, coverage 100% and 100%, mutants 30 of 30 and 17 of 20, 29,444
cells synthesized and 31,671 placed, 54.5% utilization after the tree and
repair. Every figure equals ``release-3``'s.

Hub
---

The hub is not signed off by this run.

- ``make hub-layout`` exited 0, but the ECO's detailed route left 16
  violations (``reports/eco_drc.rpt``), all ``Metal Spacing`` between a
  supply strap and a clock trunk net (``htree_top_net``,
  ``clknet_0_axi_clk``, ``clknet_1_0_1_htree_top_net_regs`` and others).
  The flow did not stop on them, which it should have.
- Setup at SS misses by 4.4 ps at one output, ``wf_w_out_data[1]`` from
  ``u_wavefront/show_spare[3]``. The final stage reads -8.7 ps there::

     final: setup WNS -8.7 ps, TNS -8.7 ps at SS

  A check of the copy's hub with the final stage taken straight from the
  routed database (``HUB_FINAL_FROM=route``, ``signoff run ... --only
  slack,electrical``) gave the same miss, so the ECO did not cause it::

     FAIL  slack  29 of 30 items passed
        fail output_setup/func/SS: -0.004371 ns (at least 0), u_wavefront/show_spare[3]$_SDFF_PN0_/QN to wf_w_out_data[1]
     PASS  electrical  13 of 13 items passed
     figures: period_ns=1 setup_slack_ns=-0.004371 hold_slack_ns=0.008332

  The ECO stage repairs slew and hold only, so nothing mended this path.
  Flat timing reads the same path at +0.2 ps, since the port budget counts
  from the top registers' mean arrival while the flat run sees the
  neighbour's real clock.

The ECO of the second pass::

   eco: 0 register pins under 6 ps of hold at FF, or 12 ps behind a wavefront input
   eco: u_corridor/mesh_n_out[141]$_DFF_P_/D driven by place10572, BUFx3_ASAP7_75t_L to BUFx4f_ASAP7_75t_L
   eco: 1 driver sizes up for slew over 0.30 ns at SS
   eco: 2 nets routed again
   [ERROR DRT-1231] Pin u_summary/records\[31\]\[6\]$_DFFE_PP_/SE does not have access point
   eco: detailed route 1 stopped on 1 pins without access point: net14427 lose their wires

The second route then ran its 64 iterations and stopped at 16 violations.
The same ``DRT-1231`` came on the same pin in both passes, with and without
hold buffers, so it belongs to the routed database and not to the ECO's
edits. ``release-3``'s ECO routed 358 nets without it.

Global route of the hub, from ``grt.log``::

   Layer    Resource   Demand   Usage (%)   Overflow
   M2         748486   133063     17.78%    0
   M3         952536   213818     22.45%    0
   M4         828431   130576     15.76%    0
   M5         739315   130111     17.60%    0
   M6        1074224    53431      4.97%    0
   M7        1944763    35398      1.82%    0
   Total     6287755   696397     11.08%    0

H-tree at global route (``reports/htree_grt_ss.txt``)::

   tap spread 1.8 ps; slice insertion 202.8 ps (mean, from the slice's abstract)
   top registers: 4042, 444.8 to 499.3 ps, mean 458.4 ps

Flat timing and clock
---------------------

Flat over both levels with every copy's SPEF (``make flat-timing``), on
the second pass's final hub:

=====  ======  ============================================================
mode   corner  result
=====  ======  ============================================================
func   SS      pass: top +0.2 ps (``show_spare[3]`` to ``wf_w_out_data[1]``), slices +23.0 ps
func   FF      pass: top +36.2 ps, slices +24.2 ps
shift  SS      pass: top +126.9 ps
shift  FF      pass
=====  ======  ============================================================

The flat clock report passes at SS: insertion 488.5 ps
(``u_slice6``), skew among flip-flops 78.2 ps, tap spread 7.6 ps
(``u_slice3`` 246.2 ps to ``u_slice6`` 253.8 ps), against 600, 100 and
15 ps.

Hand-off
--------

``make handoff`` wrote every view of both levels from the second pass's
final databases. Since the hub is not signed off, these views are not
released.

Not run or not met
------------------

- No single clean ``make signoff`` has given both verdicts as PASS. This
  run's hub misses setup by 4.4 ps at ``wf_w_out_data[1]`` and its ECO
  route left 16 spacing violations. The hub's best database is still the
  one that ``release-3``'s ECO made (``hub-signoff-5``, SIGNOFF PASS),
  which this run did not rebuild, because the hold stage now keeps 25 ps at
  the wavefront inputs before routing and the route differs from there on.
- ``make hub-final`` does not fail on a detailed route that ends with
  violations.
- The hub's sign-off run gave no verdict and its release run
  (``--release``) was not reached: both were stopped by the end of the
  working session, and the build folder was lost with the machine.
- The check-targets steps were not reached.
- Release 1.0 is not cut.
