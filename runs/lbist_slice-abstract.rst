Slice abstract for the top's placement
======================================

The top reads each slice through an abstract of the placed slice
(``build/lbist_slice/place.odb``, 97.20 um square, ``SKEW_WINDOW`` 4): a LEF
from ``write_abstract_lef`` and one Liberty view a corner from
``write_timing_model``. ``make slice-abstract`` writes them in three
sessions, one for each of SS, TT and FF, each reading the functional SDC
without ``set_driving_cell``. The files are
``build/lbist_slice/abstract/lbist_slice.lef`` and
``lbist_slice_{ss,tt,ff}.lib``, and the sign-off configuration of the hub
names the three views as slow, typical and fast.

Cause
-----

The placed slice has no clock tree. Its arcs are timed from an ideal clock at
the flops, but ``write_timing_model`` still records the unbuffered clock net
as a ``max_clock_tree_path`` on ``clk``. OpenSTA at the top takes that path
off every arc while the top's clocks are ideal, so outputs appear to change
long before the clock edge. On the placed hub, ``ring_out`` of ``u_slice3``
came out 535 ps ahead of the edge at SS (1,100 ps on the earlier 108 um
views)::

   0.0    0.0   clock network delay (ideal)
   -535.3 -535.3 ^ u_slice3/ring_out[36] (lbist_slice)

Every path out of a slice was hidden in this way, for setup and for hold.
The TT view was missing as well, and the hub's early sign-off run stopped
with ``a macro's lib has no entry for TT, typical or typical``.

Fix
---

After writing each view, ``abstract.tcl`` sets the minimum and maximum
clock tree paths to 0, which matches arcs timed from an ideal clock. The
script stops if it does not find exactly those two groups, and logs the
values that it replaced. A third session writes the TT view. The slice flow
copies the macros' views for SS and FF only, so at TT the script reads a
copy of the kit's typical view, which is the only view these macros have.
The derates of the SDC (5% on cells and nets, 10% on the macros) apply at
all three corners.

.. list-table:: Views as written and as fixed, on the placed hub (ideal clocks)
   :header-rows: 1

   * - figure
     - as written
     - clock tree path 0
   * - ``max_clock_tree_path`` at SS, rise / fall (ps)
     - 767.4 / 588.6
     - 0 / 0
   * - the same at TT
     - 530.3 / 443.6
     - 0 / 0
   * - the same at FF
     - 405.6 / 363.3
     - 0 / 0
   * - ``u_slice3/ring_out[36]`` changes at SS (ps after the edge)
     - -535.3
     - +232.1
   * - ring hop ``u_slice3`` to ``u_slice4``, setup slack at SS (ps)
     - +970.7
     - +203.3
   * - the same hop, hold slack at FF (ps)
     - +983.9
     - +216.5
   * - hub setup WNS at SS, hold WNS at FF (ps)
     - +10.5, -4.7
     - +10.5, -4.7

The hub's worst slacks do not move, because its worst paths end inside the
top or at slice inputs, whose arcs are the same in both.

What the views leave out
------------------------

- The slice's clock tree. Its insertion delay is in neither the arcs nor the
  clock tree path, so the views hold only while the top's clocks are ideal.
  The top's tree must not be built or balanced against them, and new views
  are needed once the slice has its tree.
- A realistic clock pin load. The ``clk`` capacitance is the whole
  unbuffered clock net (1,149.8 fF at SS, 1,215.0 fF at TT, 1,321.7 fF at FF),
  where a treed slice shows the input of its root buffer. With ideal clocks
  the top does not time this load.
- Routed parasitics. The arcs use placement estimates.
- Shift mode. The views are written in functional mode, with ``scan_en`` and
  ``test_mode`` held at 0.
- Port drivers. The SDC is read without ``set_driving_cell``, so the top's
  own drivers set the input slews.
- Paths inside the slice. Only the boundary arcs are modelled, and the
  macros inside have typical views only, under the 10% derate.

Not checked: whether the TT view agrees with a flat timing run of the hub at
TT, which the flow does not run.
