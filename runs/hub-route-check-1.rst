Hub: the ECO route's check over the whole block, and March's failing address after reset
==========================================================================================

``make signoff`` on commit 70628e5 failed on two items that the open items
did not list:

- ``lbist_hub:routing:rules/Metal_Spacing/M6``: one marker, between
  ``htree_trunk_1_net`` and ``net11278`` at 223.832 124.224 um.
- A one-line fault that every CI test passed: in ``rtl/hub/lbist_march.sv``,
  line 278, ``fail_address <= '0;`` (the reset branch of the first-failure
  register) made an empty statement.

This record gives the test that the fault was missing, the ECO route's new
check for the marker, the runs of both, and what was not run. No RTL
changed.

March: the first failing address after ``rst_n``
------------------------------------------------

The register table (interface note, Top registers) gives ``MARCH_STATUS``,
``MARCH_FAIL_ADDR`` and ``MARCH_FAIL_COUNT`` a reset value of 0. The bench's
``test=march`` run reset the hub once, but only after two tests whose first
failing address was 0, so a register that kept its value through ``rst_n``
read as reset.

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
The lock check fails, since ``tb/lbist_hub_tb.sv`` now differs from its
locked copy; the lock can't be listed as an open item, so the bench waits
to be locked at its new content. Coverage and the mutant draw were not run
again for this change.

The M6 spacing marker
---------------------

What is known: ``make signoff`` takes the hub's final database from the ECO
stage, and the ECO's detailed route writes ``eco.odb`` only when the
router's own count after its last iteration is 0. Sign-off's routing check
runs the router's checker afresh over the whole die, and found the marker
there. The database of ``hub-place-31``'s route, without the ECO, passed
that check (``hub-signoff-31``). The router's count covers what its last
iteration worked on, and the router moves neighbouring wires, the clock
trunks among them, as it routes the ECO's nets. So the ECO route can leave a
marker that its own count does not show. The faulty database was not
rebuilt here: the hub takes about 5 hours to its ECO route (see below), and
this session could not run that route to its end.

The bare checker and its false markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``drt::check_drc`` over the whole of the slice's final database, which
sign-off's routing check passes (``slice-signoff-35``), gave 398 markers in
110 s on 4 threads:

.. list-table::
   :header-rows: 1

   * - type
     - markers
   * - Lef58EolKeepOut
     - 254 (248 on one net)
   * - Metal Spacing
     - 70, all on one net
   * - Corner Spacing
     - 41, on two nets
   * - Lef58SpacingEndOfLine
     - 25, all on one net
   * - Min Width
     - 8

They lie on a few x and y lines (x = 3.969, 8.001, 27.909, 55.881 um;
y = 31.941, 39.879, 67.851, 75.789 um among them), where the checker's tiles
cut the wires. The checker run again on a box reaching 2.5 um beyond each
marker found none of the 398 (1,179 s on 4 threads). A gate on the bare
count would fail every route, so the check below counts only markers that
are new and that a box check finds again.

The ECO route's check
~~~~~~~~~~~~~~~~~~~~~

``flow/common/route_check.tcl`` reads the checker's report, naming each
marker's signal and clock nets (supply nets, instances and obstructions
left out). It takes the checker's names without the database's escapes.

- ``eco.tcl``: after the edits, the checker runs over the whole edited
  database (``reports/eco_checker_before.rpt``).
- ``eco_route.tcl``: after a route that the router counts clean, the
  checker runs over the whole block again. A marker counts if it is not in
  the earlier report (same type, layer, box and sources) and a check of a
  box reaching 2.5 um beyond it finds it again (same type and layer,
  overlapping box).
- With any such marker, the attempt writes its database as
  ``eco_checked.odb``, lists the marked nets in
  ``reports/eco_checker_nets.txt`` and exits with status 4. Where a marker
  names an H-tree net and another net, only the other is listed. A marker
  that names no signal net fails the stage.
- The next attempt starts from ``eco_checked.odb``. The listed nets lose
  their wires and get new guides, and the route runs again. After a
  DRT-1231 stop (status 3), the next attempt starts from the edited
  database, as before.
- At most four attempts. Only a route that the router's count and the
  check both find clean is written as ``eco.odb``.

Tests:

- ``make route-check`` (in CI): the real checker on two small routed cases
  (``tests/cases/route_check``):

  - ``clean.def`` gives no marker.
  - In ``bad.def``, two M6 nets stand 16 nm apart and the VSS stripe 16 nm
    from one of them. It gives six markers. The spacing marker on
    ``net_a`` and ``net_b`` is found again on its box, the nets to route
    again are ``net_a`` and ``net_b`` and never VSS, and no marker reads as
    new against its own report.

- ``make route-guard`` has a seventh stage case: a clean router log with
  one checker marker. ``eco_route.tcl`` must then exit without ``eco.odb``
  and name the net. With the three tests disabled (``--unguarded``), 5 of
  the 7 stage cases go wrong, as CI expects.

Run on a real database, by hand, each attempt as ``eco.tcl`` would start
it:

1. The fault: on the slice's ``route.odb``, net ``delay[297]`` lost its
   wire and got a 2 um M4 segment 12 nm beside an M4 segment of
   ``align_window[2]``, written as the edited database. The "before" report
   was taken on the slice's ``route.odb`` (398 markers).
2. Attempt 1, with the router stubbed to count 0 and route nothing:

   ::

      eco: the router's checker found 399 markers over the whole block, 1 not
      there before the route, 1 of them again on a box centred on each
      eco: marker Metal Spacing on M4 at 12.809 30.654 um: align_window\[2\], delay\[297\]
      eco: 2 nets to route again from eco_checked.odb: align_window\[2\], delay\[297\]

   Exit status 4.
3. Attempt 2, with the real router on 4 threads, from ``eco_checked.odb``:
   42 violations after the first pass, 0 after the last, in 19 min 42 s.
   Then:

   ::

      eco: the router's checker found 399 markers over the whole block, 1 not
      there before the route, 0 of them again on a box centred on each

   Exit status 0, and ``eco.odb`` was written. The new marker, a line-end
   marker on M3 of ``aligned[76]``, a neighbour that the router moved, lies
   on the tile line x = 55.881 um.

``make route-guard`` also runs ``eco.tcl``'s loop over attempts, with a
stand-in attempt that exits with set statuses (``tests/cases/eco_loop``),
in five cases: 0; 4 then 0; 3, 4, 3 then 0; four times 4; and 1. Each
attempt must get the database and list named above, and the stage must end
or fail as stated. With a copy of ``eco.tcl`` that never switches to
``eco_checked.odb`` (``--unguarded``), three of the five go wrong. The
guard's 12 cases pass, and 8 of 12 go wrong unguarded.

The hub's layout in this session
--------------------------------

The hub was laid out again from an empty build folder with the committed
flow (``make signoff SIGNOFF_RELEASE=1``). Its stages repeat
``hub-place-31``: placed +1.8 ps at SS, clock tree hold +15.0 ps at FF with
270 input buffers, global route -1.5 ps at SS after repair.

The slice's sign-off run from the same build (``slice-signoff-35``) passes
28 checks and fails only on the lock (the bench above). Its figures equal
``slice-signoff-12``'s: setup +39.4 ps at SS, hold +4.5 ps at FF, 29,444
cells, 13.39 mW. The slice's runs inside ``make signoff`` ended with
``SIGNOFF ERROR``, because a first form of the open items listed the lock,
which may not be open. They were then run by hand.

Not run
-------

- The hub's ECO route with the new check, its final database and the hub's
  sign-off run.
- The check on the hub's own database. How many bare markers the hub has,
  and how long its box checks take, is not known. With ``hub-route-29``'s
  ECO route at over an hour, each extra attempt may cost as much.
- The hub's main detailed route still trusts the router's count alone.
  ``hub-signoff-31`` found that route's database clean.
- A marker that is already in the edited database before the ECO route is
  not examined by the ECO's check.
- A false marker that a box check finds again would send its nets to be
  routed again. If it stays, the stage fails after four attempts. None of
  the slice's 398 did so.
