Slice placement time for CI
===========================

CI runs the slice from synthesis through placement and the checks on every
landing. Timed from a clean build, ``make slice-ci`` took 1,042 s, of which
global placement was about 9.5 minutes, synthesis about 2.5 and the checks
about 1.5. That leaves too little of CI's 20 minutes for the benches, the hub
and the early signoff runs.

Most of global placement went into its two timing-driven reweightings, each a
full ``repair_design`` and a rebuffering pass over about 35,000 pins::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.

With one reweighting, at 30% overflow, global placement took 6 min 14 s and
the slack after timing repair was the same. Wire length rose by 2.7% and the
trial global route still found no overflow. We kept the single reweighting,
and ``make slice-ci`` from a clean build now takes 807 s. With the window at 4
(29,447 cells) it takes 575 s.

.. list-table:: Placement of the same netlist (36,544 cells), SS setup, FF hold
   :header-rows: 1

   * - global placement
     - its time
     - WNS (ps)
     - hold WNS (ps)
     - hold buffers
     - overflow
     - wire length (um)
   * - two reweightings
     - about 9.5 min
     - +63.5
     - +4.9
     - 462
     - 0
     - 277,530
   * - one, at 30% overflow
     - 6 min 14 s
     - +63.9
     - +4.9
     - 466
     - 0
     - 284,989

The time of the two-reweighting run is the whole ``slice-ci`` run less the
other stages, so it is approximate. Not checked: whether the single
reweighting still holds once the slice misses timing, where the second pass
would matter more.
