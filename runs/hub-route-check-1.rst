Hub: the H-tree trunk's M6 spacing after the ECO route, and March's failing address after reset
================================================================================================

``make signoff`` on commit 70628e5 failed on two items that the open items
did not list:

- ``lbist_hub:routing:rules/Metal_Spacing/M6``: one marker, between
  ``htree_trunk_1_net`` and ``net11278`` at 223.832 124.224 um.
- A one-line fault that every CI test passed: in ``rtl/hub/lbist_march.sv``,
  line 278, ``fail_address <= '0;`` (the reset branch of the first-failure
  register) made an empty statement.

This record gives the test that the fault was missing, the marker found
again on a layout of this session, its cause and its mend in the ECO, and
what was not run. No RTL changed.

March: the first failing address after ``rst_n``
------------------------------------------------

The register table (interface note, Top registers) gives ``MARCH_STATUS``,
``MARCH_FAIL_ADDR`` and ``MARCH_FAIL_COUNT`` a reset value of 0. The bench's
``test=march`` run reset the hub once, but only after tests that left the
first failing address at 0, so a register that kept its value through
``rst_n`` read as reset.

The run now ends with a reset after a failing test. It first reads
``MARCH_FAIL_ADDR`` at the bench model's first failing address (7, from the
test with a late failing last read) and waits for the read to finish. Then
it holds ``rst_n`` low for 40 ticks and expects ``MARCH_STATUS``,
``MARCH_FAIL_ADDR`` and ``MARCH_FAIL_COUNT`` at 0. A first form of the run
queued its read and reset at once, so that the read landed after the reset.
On main it failed then (read 0, expected 7), and it waits for the read now.

With the fault applied in a separate work tree,
``signoff run signoff/lbist_hub.toml -j 4 --only bench``:

::

   FAIL  bench        14 of 15 items passed
         fail run/test=march: BENCH FAIL MARCH_FAIL_ADDR after rst_n that
         follows a failing test: 0x0024 read 0x00000007, expected 0x00000000

On main, ``--only lock,design,bench``: design 14 of 14 and bench 15 of 15.
The lock check failed, since ``tb/lbist_hub_tb.sv`` then differed from its
locked copy, and the lock can't be listed as an open item. The bench is
back at its locked content, and the test is the project's own March reset
test beside it (record ``march-reset-1``). ``--only coverage,mutants`` on main: lines
100%, branches 99.3%, mutants 29 of 30 and 17 of 20 in control, with the
same survivors as before (20, 93, 96, 98).

The M6 spacing marker
---------------------

Found again
~~~~~~~~~~~

The hub was laid out again in this session from an empty build folder
with the flow of commit 70628e5 (``make signoff SIGNOFF_RELEASE=1``, run
``hub-place-35``). Each stage repeated ``hub-place-31``:

- placed +1.8 ps at SS;
- clock tree hold +15.0 ps at FF, with 270 input buffers;
- global route 0 overflow, -1.5 ps at SS after repair;
- hold stage +9.1 ps at FF, with 11 buffers;
- detailed route 25,221 violations after the first pass and 0 after 14, in
  1 h 10 min on 10 threads.

The ECO then read -41.6 ps at SS, made 104 SLVT swaps (-37.2 ps), and put
50 hold buffers at the west wavefront input registers. Its route of the 100
changed nets counted 0 violations, in 57 minutes on 8 threads. ``final.tcl``
read -37.4 ps, TNS -251.0 ps at SS.

``signoff run signoff/lbist_hub.toml --only routing`` on that final
database gave the same marker as ``make signoff`` on 70628e5:

::

   OPEN  routing      4 of 5 items passed, 569 s
         fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt:
         htree_trunk_1_net and net11278 at 223.832 124.224 um
         note: nets with a non-default rule were held to the LEF's spacing,
         not to that rule's

(The run reads ``OPEN`` because the open items list the marker.)

Cause
~~~~~

``net11278`` is one of the ECO's nets. It runs from ``place11279/Y``
(BUFx3, at 223.45 125.82 um) to the new hold buffer ``eco_hold_34``
(223.94 109.35 um), ahead of a west wavefront input register. It drops on
M7 at x = 224.016 um and has an M6 jog at y = 124.176 um, from 223.644 to
224.016 um.

``htree_trunk_1_net`` runs on M6 at y = 124.304 um, 0.096 um wide under
the H-tree rule (``htree.tcl``: width 0.096 um, spacing 0.064 um on M6 and
M7). The two edges are 0.064 um apart. The technology LEF's spacing table
for M6 (and M7) wants 0.072 um beside any wire wider than 0.032 um.

.. image:: images/lbist_hub-eco-m6-marker.png
   :width: 60%

M6 (solid) and M7 (hatched) round the marker, from the ECO's database
(``make hub-window-image``, window 223.23 to 224.43 um by 123.79 to
124.69 um). The wide band across the top half is the trunk; the short
line below it is ``net11278``'s jog, and the red frame is the 0.064 um gap.
The broad band at the bottom is a VSS strap.

The router and its own checker do not see this gap. Each of these runs of
``drt::check_drc`` gave no marker there:

- over the whole ECO'd hub (628 markers, none at the trunk);
- on boxes reaching 2.5 and 10 um round the point;
- with the rule's M6 and M7 spacing set to 0.072 um in a copy of the
  database;
- with the rule taken off all 39 of its nets in a copy.

A small routed case shows the same: a 0.096 um wire of such a rule 0.064
um from a plain M6 wire, over 8 um, gives spacing markers only at the pin
shapes at its ends, never along the wire. The main route left no wire
within 0.072 um of a trunk (``hub-signoff-31``'s routing check passed). The
ECO's route of the 100 changed nets put this jog two tracks from the trunk.

A check inside the ECO's route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This session first gave the ECO's route a check of its own: the router's
checker over the whole block after the route, counting only new markers
that a check of a box round each found again, with the marked nets routed
again. The bare checker gives false markers where its tiles cut wires: 398
on the slice's final database, which sign-off's routing check passes, and
623 on the hub's edited database. None of the slice's 398 was found again
on a box round it.

The check was built, tested and run:

- On the slice, with a fault put in by hand, it found the fault, and a
  second route cleared it.
- On the hub it ended with 0 markers, while sign-off's check gives the one
  above.
- Its first run over the hub kept 24 GB in the ECO's session beside the
  route's own 18.5 GB, and the kernel killed that session for memory. A
  coverage and mutant run had started beside it a minute earlier.

The check cannot see this class of marker, and it adds memory and time, so
the flow went back to the ECO route of 70628e5. Its commits and their
removal are in the history.

Mend: the ECO's nets guided below the trunks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the main route, which routes the trunks, no other wire came within
0.072 um of them (``hub-signoff-31``'s routing check). The ECO routes only
its own nets, beside trunks that are already there. ``eco.tcl`` now moves the guides of the nets
that it routes again from M6 to M4 and from M7 to M5, which run the same
ways, after its global route; clock nets keep theirs. The router then has
no reason to bring those nets up to the trunks' layers, though it can
still leave a guide for a short jog.

Run by hand on ``hub-place-35``'s edited database (``eco_edit.odb``), with
the same steps, before the change was committed (runs ``hub-eco-guides-35``
and ``hub-routing-guides-35``):

- 159 guides of 25 nets moved. The ECO route (``eco_route.tcl``, 8 threads)
  ended with 0 violations after 6 passes (178, 41, 41, 4, 4, 0), against
  122, 40, 41, 5, 5, 0 before.
- ``final.tcl`` read -37.4 ps, TNS -250.8 ps at SS (before: -37.4 ps, TNS
  -251.0 ps).
- ``signoff run signoff/lbist_hub.toml --only routing`` on that final
  database found no marker. The run reads ``FAIL`` only because the open
  items still listed the marker at the time:

  ::

     FAIL  routing      5 of 6 items passed, 360 s
           fail pending/rules/Metal_Spacing/M6: nothing fails under the
           pending row lbist_hub:routing:rules/Metal_Spacing/M6: remove the row

- ``net11278`` now drops on M4 and M5. It still has an M6 jog, at
  y = 121.232 um, 3 um from the trunk. Three of the 108 nets without a wire
  in the edited database still touch M6 or M7.

Then the committed stage itself (``make hub-final`` on the same routed
hub, run ``hub-eco-35``) moved the same 159 guides of 25 nets. Its route
passed through the same counts (178, 41, 41, 4, 4, 0) to 0 violations, and
``final.tcl`` read -37.4 ps, TNS -250.8 ps at SS. On its final database
(run ``hub-routing-eco-35``):

::

   PASS  routing      5 of 5 items passed, 325 s

The open item is gone from ``tb/pending``.

Slice
-----

The slice's sign-off run from this session's build (``slice-signoff-35``,
``signoff run signoff/lbist_slice.toml -j 4``) passes 28 checks and fails
only on the lock (the bench file changed above, since taken back). Its figures equal ``slice-signoff-12``'s:
setup +39.4 ps at SS, hold +4.5 ps at FF, 29,444 cells, 13.39 mW. The
slice's runs inside ``make signoff`` ended with ``SIGNOFF ERROR`` instead,
because a first form of the open items listed the lock, which may not be
open.

Not run
-------

- The hub's full sign-off run, flat timing, flat clock, scan shift and the
  hand-off views on this session's final databases. ``make signoff`` stopped
  at the hub's ECO, when the kernel killed its session for memory (above).
  Only the routing check was run, on the final database made afterwards
  from the ECO's routed output as it stood (``make hub-final`` with
  ``eco.odb`` taken as it was), on the one from the guided route by hand,
  and on the committed stage's own.
- Hold at FF after the guided route was not timed. The ECO's hold buffers
  are the same 50, but their nets now run on M4 and M5.
- The main route still relies on the router. It kept the trunks clear in
  ``hub-place-31`` and ``hub-place-35``, but nothing in the flow checks for
  a wire within 0.072 um of an H-tree wire.
