First make signoff from a clean checkout (stopped)
==================================================

``make signoff`` (``scripts/signoff.sh``) was started at commit 416cc75 in
a fresh clone with an empty ``build/``, on this machine (15 cores), beside
the hub's third run. It was stopped by hand after the slice's detailed
route, 92 minutes in, for two reasons: the slice flow that it was running
was being changed (the ECO's repairs moved ahead of routing, slice record
``lbist_slice-run-3``), and at its pace the whole run would have ended
about six and a half hours after its start, past the working day. Its hub
half would also have built the hub with the second run's flow, which the
third run replaces.

What it showed
--------------

Stage times on a clean checkout, 8 threads, with the hub's route running
beside it::

   08:00  start; slice synthesis and views
   08:03  floorplan and grid
   08:09  global placement and placement repair
   08:12  clock tree
   08:16  global route
   09:24  detailed route ends (67 minutes of routing)

The routed slice is bit for bit the one that the working build holds from
the second pass::

   2869ea54f0256e5f1569ce2831ce3201  release clone  build/lbist_slice/route.odb
   2869ea54f0256e5f1569ce2831ce3201  working build  build/lbist_slice/route.odb

The router's violation counts (19, 5, 5, 2, ... 0) and the wire length on
every layer are the same in both logs. At a pinned thread count the slice
rebuilds exactly from committed files.

What it did not show
--------------------

No stage after the slice's route ran: no ECO, final database, views,
sign-off verdict, hub, flat timing or clock report came from this run. The
issue's test, one ``make signoff`` from a clean checkout through both
levels, is still open (``make-signoff`` in ``signoff/pending``).

Timing of a whole run
---------------------

From this run and the stage logs of the working build: the slice to its
views takes about 2 h 20 min without the ECO (route 67 to 84 minutes), the
ECO another 75; the hub from synthesis to GDS about 1 h 45 min (route 76
minutes at 10 threads); the hub's sign-off run 67 minutes, most of it DRC
and mutants. The script now runs the slice's sign-off and own checks beside
the hub's layout, and the project's flat checks beside the hub's sign-off.
