1.1 GHz grade: the fixes, the slice's sign-off and the hub's placement
=======================================================================

These runs follow ``grade-place-1`` in the development build (8 threads for
the slice, 4 for the hub). The slice closed at 0.909 ns and passes sign-off.
The hub places within 2.1 ps of 0.909 ns, but its global route overflows at
the west edge, so it was not routed, and release 2.0 is not signed off.

.. image:: images/lbist_hub-place-grade-1.png
   :width: 100%

The placed hub of ``hub-place-16``: slices as outlines, the top's cells in
the spine and the corridor. The port cells stand in solid blocks at the west
and east ends of the spine and at the corridor's north and south pins.

Slice
-----

With the ``link_group`` pins before bit 0 and a global-route repair margin
of 60 ps (``grade-place-1``), the slice routed clean and met both corners::

   grt:   worst slack max 58.13, hold 9.22 (estimated after global route)
   route: worst slack max 39.35, worst slack min 5.58, 0 violations
   ss: 1369 port registers, mean register arrival 231.3 ps, farthest +27.3 ps, bound 45.5 ps
   ff: 1369 port registers, mean register arrival 118.5 ps, farthest +20.6 ps, bound 45.5 ps

The port-register spread is the R18 figure (5% of 909 ps). SLVT is 0.3% of
the cells (91), hold buffers 3.1% of the cell area. The placed utilization
is 51.5% against the band of 50.8% to 53.2% (R17).

``signoff run signoff/lbist_slice.toml`` gave ``SIGNOFF PASS`` on the first
build (``slice-signoff-10``, 28 checks, with ``record`` failing only on the
1.0 GHz figures, which ``--record`` then renewed) and again on a rebuild
with the committed port-placement options (``slice-signoff-11``, 29 checks,
record included), with the same layout figures::

   figures: ... period_ns=0.909 setup_slack_ns=0.039352 hold_slack_ns=0.00445 power_mw=13.393 ...
   SIGNOFF PASS lbist_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same build also passes under the release bars (``signoff run
signoff/lbist_slice.toml --release``, 29 checks). These slice runs read the
hub RTL just before the wavefront flags were rewritten as whole vectors for
Icarus (``lbist_wavefront.sv``), which keeps the same registers and
next-state logic; the bench and the four-state check pass on the rewrite,
and CI's coverage and mutant runs ran on it.

A later pass through the slice with the hub's form of the port placement
(registers and the cells between them and their pins, three gates deep)
routed at -28.7 ps on ``u_ring_stop/ring_out[2]``, whose register drove
19.7 fF through an x1 inverter that had moved to the pin. The slice
therefore moves its registers alone, one gate deep.

Hub
---

Each run below is the hub's placement at SS with ideal clocks (worst setup
slack and the worst class):

============  ========  ==========================================  =========================================================
run           WNS (ps)  change                                      worst class
============  ========  ==========================================  =========================================================
hub-place-11  -183.3    port registers at their pins                ``wf_w_out_ready`` -> ``out_valid[3]``, shared spare
hub-place-12  -98.9     R15 and R16 in the RTL                      ``wf_w_out_ready`` -> ``out_valid[3]`` via the centre
hub-place-13  -106.7    ready select cell, path cells one gate      the select's AND-OR left at the centre
hub-place-14  -32.3     path cells three gates deep                 one scan tail in the east band to ``scan_out[3]``
hub-place-15  -1.7      scan tails spread to the west edge          ``show_spare[0]`` -> ``wf_n_out_data[58]``
hub-place-16  -2.1      port cells 8 um clear of the slices         as before
============  ========  ==========================================  =========================================================

R16 closed its paths at once: in ``hub-place-12`` the request word into the
summary had +119.7 ps (``u_request/word[0]`` to ``u_summary/read_data[1]``)
and no reset path was among the 25 worst classes. R15 gave each port its own
registers, but the ready input still ran to the merge logic at the centre::

   550.0  550.0 v input external delay
    22.0  599.5 v u_wavefront/place10276/Y (BUFx12f_ASAP7_75t_SL)   21.2 fF
    67.6  667.0 v u_wavefront/place10275/Y (BUFx12f_ASAP7_75t_SL)   20.0 fF
    ...   (AND3, OA22, OA21, NOR2, OR2 of the next-state logic)
    43.2  877.5 ^ wire10615/Y (BUFx12f_ASAP7_75t_SL)                26.9 fF
                929.3   u_wavefront/out_valid[3]/D          -98.9 ps

So each port's four output flags (``out_valid``, ``show_spare``, slot and
spare valid) are now worked out from registers for a flit that leaves and
for one that stays, and ``out_ready`` only selects between the two in
``lbist_ready_select``, a kept module of its own. With that cell, the
registers and the buffers between them moved to the port's pins, the class
came to +114.3 ps (``hub-place-14``). The bench's hop stays at 4 cycles and
all 15 items pass.

After the clock tree (``hub-place-16``)::

   cts: taps 299.6 ps, slice insertion 202.4 ps
   cts: setup WNS -6.6 ps, TNS -70.6 ps at SS
   hold: after, WNS 13.0 ps, TNS 0.0 ps at FF (397 buffers at the wavefront and scan inputs)
   farthest port register from the mean: -26.1 ps, bound 45.5 ps

In ``hub-place-15`` the farthest port register had been +47.4 ps from the
mean, over the 45.4 ps bound (R18); keeping the port cells clear of the
slices brought it to -26.1 ps.

Global route
------------

The stage's global route did not converge: it was still in extra iteration
16 of 50 after half an hour, and was stopped. A trial with the stage's layer
adjustments and five extra iterations gave::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              747800        234963           31.42%             6 /  1 / 1157
   M4              828431        242266           29.24%             9 /  0 / 4819
   M6             1074224        147590           13.74%            15 /  1 / 10792
   Total          6287069       1227376           19.52%            34 / 21 / 21074

and the router took the double-width rule off six H-tree nets to relieve it. Binned by
location, nearly all of the overflow lies within 40 um of the west edge,
between y = 40 and 180 um, beside ``u_slice0`` and ``u_slice7``; the east
end holds 152. The first trial, before the 8 um margin, gave 16,681 in the
same place. At 1.0 GHz the same pins routed with no overflow, with the port
cells where the placer put them. The cause is not settled: the west pins
(AXI, tile, ``wf_w`` and status) run along the slices' west sides, and
their wires, the port cells at the spine's west end and the H-tree trunk
from the west ``clk`` pin all meet in the 4 um margin and the spine's mouth.

Two trials then settled where the overflow comes from. Each placed hub was
routed globally with the stage's layer adjustments and five extra
iterations, before its clock tree:

==========================================  ========  =======================
placement                                   WNS (ps)  global route overflow
==========================================  ========  =======================
``hub-place-16``, port cells at their pins  -2.1      4,599
``hub-place-17``, no port cell moved        -47.8     0 (11.1% of resources)
==========================================  ========  =======================

So the overflow comes from the port cells stacked at their pins, and the
clock tree and its hold buffers raise it further (21,074 after the tree).
Without the moves the wavefront paths come back to about -48 ps.

Not done in this session: the hub's route, ECO, fill, GDS and sign-off,
flat timing of the ring hops (R14) and of the R16 paths, the flat clock,
scan shift on the 2.0 netlists, the target checks at both levels and flat,
the hand-off views at 1.1 GHz and the clean release run. The hub's IR drop
was not estimated.

Next
----

- Spread the port cells over the free area by density instead of stacking
  them at the mean of their pins, or move only the wavefront ports' cells,
  and judge each at global route from the congestion report.
- Then the route, the ECO on the routed database and sign-off.
