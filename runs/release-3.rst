Third make signoff from a clean checkout
========================================

``make signoff`` (``scripts/signoff.sh``) was started at commit 9719c5f in a
fresh clone with an empty ``build/``, on this machine (15 cores, 48 GB), at
19:40 UTC, with ``SIGNOFF_CORES`` at 8. Beside it ran the hub's fourth run,
the slice's fourth pass and a CI run, so its stages took longer than in
release-2. The clone was not touched while it ran.

Steps and times
---------------

Each line is the step's status file in ``build/release/`` (seconds)::

   slice-layout       passed 5961     make slice-final: synthesis to GDS
   slice-abstract     passed 131
   slice-signoff      passed 1490     SIGNOFF PASS
   xcheck             passed 20
   scan-shift-slice   passed 250
   scan-shift-bad     passed 475
   hub-layout         passed 6717     make hub-final: synthesis to the assembled GDS
   handoff            FAILED 115      no rule for the SDCs (below)
   scan-shift-hub     passed 239
   flat-timing        FAILED 1201     hold -3.4 ps at the top (below)
   flat-clock         passed 459
   flat-bad           passed 609
   check-targets      passed 23
   check-targets-bad  passed 248
   hub-signoff        FAILED 2657     SIGNOFF FAIL

The hub's sign-off ended at 00:01, 4 h 21 min after the start. The last
two steps, the hand-off views' read-back check and its bad-input cases,
ran on after that without the views that the failed ``handoff`` step should
have written.

Verdicts
--------

::

   SIGNOFF PASS lbist_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL lbist_hub (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

The slice is signed off. The slice rebuilt bit for bit as the slice's
fourth pass (the same route violations at every pass and the same
figures), so its record check passed against figures recorded from that
pass. The hub is not signed off. ``lock`` reads N/A in the clone, which
has no lock folder beside it; in the working checkout the limits files
match the lock.

Slice
-----

All 28 checks pass: setup +23.0 ps at SS, hold +1.8 ps at FF (shift mode,
``ring_in[14]``), clock slew, electrical, DRC with no marker, LVS, IR drop
0.53%, power 12.65 mW, coverage 100% and 100%, mutants 30 of 30 and 17 of
20, cell area 4,225.4 um2, 54.5% utilization after the tree and repair.

Hub
---

27 checks pass, among them slack (setup met at SS, hold +3.6 ps at FF),
clocks, IR drop (1.51% on VDD and 1.88% on VSS against 2.25%), DRC, LVS,
equivalence, the RTL comparison, gate-level runs, bench (hop 4 cycles),
coverage (100% and 99.5%), mutants (29 of 30 and 17 of 20) and levels,
which reads the slice's PASS. Two fail:

- ``electrical``: one pin over the slew limit, ``u_corridor/_579_/A`` at
  0.3369 ns against 0.32, an INVx3 at the south end of a 155 um corridor
  net from a BUFx3. The global-route repair's larger margin (a third of the
  limit) cleared release-2's four such pins but not this one.
- ``record``: the synthesized cells moved from 21,621 to 22,482 with the
  wavefront's port stage (4% against the 2% that the check allows), and the
  new ``die_aspect`` goal had no recorded figure.

The hub's cell count is 31,360 placed, with 282 SLVT cells (0.90%) and
hold buffers at 7.02% of cell area.

Flat timing and clock
---------------------

Flat over both levels with every copy's SPEF (``make flat-timing``):

=====  ==========  ============================================================
mode   corner      result
=====  ==========  ============================================================
func   SS (setup)  pass: top +10.0 ps, slices +23.0 ps, ring hops +102.5 ps
func   FF (hold)   fail: top -3.4 ps, ``wf_s_in_data[0]`` to ``entry_data[64]``
shift  SS          pass
shift  FF          pass: top +1.7 ps on the same path
=====  ==========  ============================================================

The hub alone read that path at +6.3 ps. The wavefront inputs' first
registers now keep 25 ps at FF in the hold stage and in the ECO (commits
after this run).

The flat clock report passes at both corners: at SS insertion 487.8 ps, skew
77.8 ps, tap spread 7.4 ps; at FF 321.3 ps, 60.6 ps and 4.8 ps.

Hand-off
--------

``make handoff`` wrote the slice's GDS, LEF, netlist, SPEF and three views,
then stopped: make found no rule for the SDCs, whose latency files it
reaches only through a second pattern rule, which it will not chain in a
clean build. The rule now names the latency files (commit a0b7359). The
hub's views and both levels' SDCs were not written in this run.

ECO on the routed hub
---------------------

The hub's scripted ECO stage (``flow/lbist_hub/eco_hold.tcl`` and
``eco.tcl``, as at commit 441a2ee) was run on a copy of this run's routed
hub, with the slice of this run, at 4 threads and 8 for its detailed route.
The hold misses are listed in a session with FF alone, and the slew repair,
the setup check and the routing run with SS alone::

   eco: 178 register pins under 6 ps of hold at FF, or 25 ps behind a wavefront input
   eco: u_corridor/_579_/A driven by u_corridor/place9947, BUFx3_ASAP7_75t_L to BUFx4f_ASAP7_75t_L
   eco: u_corridor/_579_/A driven by u_corridor/place9947, BUFx4f_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
   eco: 2 driver sizes up for slew over 0.30 ns at SS
   eco: 0 buffers halfway along nets still over 0.30 ns at SS
   eco: 178 hold buffers at register pins under 6 ps at FF
   eco: 358 nets routed again

Detailed routing of the changed nets took 44 minutes and left no marker.
The final stage read design area 79,604 um2 (77%). Flat timing on the ECO's
database passes in both modes:

=====  ======  ============================================================
mode   corner  result
=====  ======  ============================================================
func   SS      pass: top +9.7 ps, slices +23.0 ps
func   FF      pass: top +2.5 ps (``tile_rsp_valid`` to ``response_valid``)
shift  SS      pass
shift  FF      pass: top +7.1 ps, slices +3.9 ps
=====  ======  ============================================================

``make handoff`` on that database wrote every view of both levels, and
``make handoff-check`` read them back and passed. ``make scan-shift-hub``
and ``make check-targets`` pass on it as well (hub SLVT 0.89%, hold buffers
6.99% of cell area by the check's name pattern, which leaves out the ECO's
``eco_hold`` buffers; with them, about 7.3%).

The hub's full sign-off run on the ECO's database, with ``--record`` so that
its figures are written to ``runs/signoff.csv`` (``--out
build/signoff/lbist_hub_eco``)::

   PASS  electrical   13 of 13 items passed, 411 s
   PASS  slack        30 of 30 items passed, 411 s
   PASS  ir           2 of 2 items passed, 920 s
   PASS  mutants      2 of 2 items passed, 2370 s
   PASS  drc          3 of 3 items passed, 2581 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lbist_hub: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup is met at SS, hold +10.2 ps at FF, IR drop 1.51% and 1.88%, DRC and
LVS clean. The flow's final stage now takes the ECO's database by default
(commit 619a071), so ``make signoff`` builds this database in one run; that
clean run has not yet been made.

Not run or not met
------------------

- In the clean run itself the hub failed electrical and record, flat hold
  missed by 3.4 ps, and the hand-off views were not completed, so their
  read-back check had nothing to read. The ECO stage above answers the
  first three and the fixed rule the last, on the same routed hub.
- No single clean ``make signoff`` has yet given both verdicts as PASS; the
  hub's PASS is the ECO stage's, run as a separate step on this run's
  routed database.

.. figure:: images/lbist_hub-final.png

   The assembled hub of this run from its GDS: M5 (blue), M6 (yellow) and
   M7 (magenta), made by ``flow/lbist_slice/image_final.py`` as in
   ``make hub-image-final``.
