Slice ECO on the routed database
================================

The routed slice of the first full pass (``slice-route``) missed setup by
37.8 ps at SS and hold by 9.1 ps at FF, and its sign-off run failed
electrical on two counts that the flow had never repaired: a TIELO in the
checker drove 258 buffers at 1.48 ns of slew, and 43 ports (the ring inputs
and three scan outputs) met logic with no buffer of their own. All of this is
mended by ``make slice-eco`` (``flow/lbist_slice/eco.tcl``) on
``route.odb``, and ``make slice-final`` now takes the ECO's database.

Repair
------

- ``repair_tie_fanout`` gives each load its own tie cell (257 TIELO and 39
  TIEHI).
- Every input port whose net reaches a cell other than a buffer gets a
  buffer at the pin, and every output port that shares its driver with
  other loads gets one too (45 in all). The port nets are then marked
  dont-touch, because rebuffering a port net with a single load stops
  ``repair_timing`` with RSZ-3009.
- ``repair_timing`` for setup (SLVT allowed) and then for hold (RVT
  buffers), with the routed SPEF read for both corners. Scan flops and
  clock gates keep their size.
- Unchanged cells are locked around ``detailed_placement``, and new cells
  keep one site clear on each side.

Reroute
-------

The previous session rerouted only the nets whose pins had changed. That
route stopped three times on::

   [ERROR DRT-1231] Pin u_picker/wire_fail\[37\]$_SDFFE_PP0P_/SI does not have access point

and it stopped again in this session, in the third pass, on a flop whose
nets the ECO had not touched. Pin access itself reported every pin
reachable (``#stdCellPinNoAp = 0``), and we did not find why a later pass
loses the access point of an untouched pin. The ECO now
destroys every signal wire and routes the whole slice again from the kept
guides. The first such run (ECO 1, 12 threads) went from 11,690 markers
after the first pass to none after the 34th, in 47 minutes.

ECO 1
-----

Before and after, from the stage reports (SS setup, FF hold, extracted):

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS
     - setup TNS
     - hold WNS
     - cells
   * - ``route.odb``
     - -37.8 ps
     - -1,527 ps
     - -9.1 ps
     - 30,733
   * - ECO 1, estimated at repair
     - +11.2 ps
     - 0
     - +6.0 ps
     -
   * - ECO 1, routed and extracted
     - -45.0 ps
     - -871 ps
     - +4.3 ps
     - 31,262

Every failing endpoint is now in the sequencer (44 endpoints), on paths
from ``ring_in`` through the new port buffer::

   370.0  594.9 v input external delay
     1.5  596.5 v ring_in[35] (in)
    44.7  641.2 v u_ring_stop/port_buffer2984/Y (BUFx2_ASAP7_75t_L)
   161.6  802.7 v u_ring_stop/_550_/Y (OR4x2_ASAP7_75t_L)
   ...
   -45.0   slack (VIOLATED)

The BUFx2 at the west edge drives 24 fF to the ring stop, with 123 ps of
slew, and the ECO had marked the port buffers dont-touch, so repair could
not size them. The estimate at repair missed this by 56 ps.

A sign-off run on ECO 1 (``--only`` the layout, timing and structure
checks) found two more faults of the ECO script itself:

- grid: ``287322 supply pins are on no net of their kind``. The script had
  marked every port's net dont-touch, VDD and VSS among them, and
  ``global_connect`` in the final stage then left the new cells and every
  filler off the rails. Only signal port nets are marked now, and the marks
  are cleared before the database is written.
- electrical: 11 pins over the 0.32 ns slew limit at SS, worst
  ``g_bank[1].u_updater/_0610_/B`` at 0.353 ns. The ECO ran no
  ``repair_design``. It now runs one (10% margin) ahead of timing repair.

Structure, placement, LVS, parasitics, corners and routing passed on ECO 1.

A second ECO with BUFx4f at the input ports and free port buffers was
stopped during its reroute once these faults were known (its repair read
+22.9 ps for setup and +6.0 ps for hold). ECO 3 carries every fix: BUFx4f at
the input ports, buffers free to be resized, ``repair_design``, setup repair
with a 20 ps margin, and the supply nets left alone.

ECO 3 and sign-off
------------------

ECO 3's repair read +22.9 ps for setup and +6.0 ps for hold, changed 814
nets, and its reroute (8 threads, sharing the machine with the hub's route)
reached no marker after 34 passes. The final stage reports +12.2 ps of
setup at SS and +2.0 ps of hold at FF.

The slice's sign-off run on it (``signoff run signoff/lbist_slice.toml
--record``, signoff 1.6d) ends::

   SIGNOFF OPEN lbist_slice (not signed off): 27 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - first run (route)
     - ECO 3
   * - setup slack
     - -37.8 ps
     - +6.2 ps
   * - hold slack
     - -9.1 ps
     - +0.6 ps (shift, FF), +2.0 ps (func, FF)
   * - pins over the slew limit
     - 266
     - 2
   * - supply pins off the rails
     - 0
     - 0
   * - IR drop
     - 0.51%
     - 0.51%
   * - cells placed
     - 30,733
     - 31,288
   * - utilization
     - 53.8%
     - 54.2%

Bench, gate-level runs from every start, coverage (100% of lines and
branches), mutants (30 of 30, and 17 of 20 in control), equivalence, RTL
comparison, crossings, clocks, DRC (no marker) and LVS pass. An earlier run
on the same database failed coverage, because the bench's reset under March
traffic used a fork that Verilator's coverage build could not compile
(``__Vfork_6__sync`` not declared), and a pending row for slack that no
longer failed. Both were mended before this run.

Left open: two inputs in the picker at 0.3227 ns of slew at SS against the
0.32 ns limit (``u_picker/g_half[0].u_half/_1896_/A2`` and ``_1400_/B``).
The ECO's ``repair_design`` judged them with its own estimate and a 10%
margin, which the routed net exceeds. Hold at FF is thin (+0.6 ps) against
the 4 to 6 ps that flat timing may take from a block.
