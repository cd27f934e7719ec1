Hub, fourth run: the grid from the current, scan-input hold and slew margin
===========================================================================

This run takes the release-2 netlist and placement inputs (its synthesis and
floorplan databases, and the third-pass slice's views) and rebuilds the hub
from the power grid, so that the flow changes below are judged without the
wavefront's RTL change, which came after. It ran in a scratch folder at
4 threads, 8 for detailed routing, beside the slice's fourth pass and the
start of the third full run. Sign-off was run for slack, electrical, grid,
routing, clocks, IR and DRC, against release-2's slice GDS and views.

Changes
-------

- Power grid (``flow/lbist_hub/pdn.tcl``). M8 and M9 are pairs of 1.9 um
  straps on a 6 um pitch, sized from the bump current in the plan's power
  section, and the slice grid's halo is one row, which gives the spine's
  north rail back the 176 vias to M5 that PDN-0195 had dropped. The bump
  points were printed again for the new straps.
- Hold (``flow/lbist_hub/hold.tcl``). The scan inputs' first registers keep
  30 ps at FF behind their port buffers; the tree stage put 5 buffers
  there.
- Slew (``flow/lbist_hub/route_global.tcl``). The global-route repair keeps
  a third of the limit in hand instead of a fifth, and repaired 34 nets
  where release-2's repaired 5.
- Reports. The port registers' clock arrivals, per interface, at the tree,
  global-route and final stages.

Stages
------

=========================  ==========  =========  ==========================
stage                      setup (ps)  hold (ps)  notes
=========================  ==========  =========  ==========================
place                      +10.9       -5.8       ideal clocks, as release-2
tree and hold              -11.5       +14.3      3 + 5 hold buffers
global route and hold      +21.0       +15.0      393 scan hops buffered
detailed route             ..          ..         2 h 10 min, no marker
final (flow's extraction)  -21.1       ..         SS alone
=========================  ==========  =========  ==========================

Port registers at the final stage, SS, against the top registers' mean of
474.4 ps::

   interface registers  earliest    latest      mean from mean
   axi             97     472.7     478.1     474.9      +0.4
   wf_n           204     456.4     476.8     467.3      -7.1
   wf_s           204     466.0     476.8     469.5      -4.9
   wf_e           204     462.6     476.9     468.9      -5.5
   wf_w           204     466.0     483.2     478.6      +4.1
   tile           263     471.3     482.5     477.3      +2.9
   mesh           320     467.2     481.4     474.8      +0.3

Every interface's registers lie within 27 ps, and each interface's mean
within 7.1 ps of the top's mean, so the tree is balanced at the ports. The
release-2 sign-off report gave ``out_data[77]``'s clock as 397.0 ps, but
that is the capture clock's early arrival, under the 5% derate, against the
reference register's late arrival (472.1 ps). Read late, the same register
sits at about 460 ps. The 75 ps is the derate on a 470 ps insertion, which
no tree can remove, so the wavefront's ports needed the RTL change
(record ``rtl-freeze``, changes after the freeze) rather than a new tree.

Sign-off
--------

::

   PASS  electrical   13 of 13 items passed, 168 s
   FAIL  slack        27 of 30 items passed, 168 s
     fail setup/func/SS: -0.01524 ns, wf_w_out_ready to u_wavefront/out_data[247]$_DFFE_PP_/D;
          27 of 9436 endpoints miss, by 0.1071 ns in all
     fail hold/func/FF: -0.000379 ns, wf_n_in_data[16] to
          u_wavefront/g_input[0].u_input/skid_data[16]$_DFF_P_/D; 1 of 9436 endpoints miss
   PASS  grid         7 of 7 items passed, 411 s
   PASS  routing      5 of 5 items passed, 1063 s
   PASS  clocks       16 of 16 items passed, 1467 s
   PASS  ir           2 of 2 items passed, 1482 s
   PASS  drc          3 of 3 items passed, 3718 s
     note: the deck ran on 212 of the die's 1058 windows; --seed draws others

   VDD  Worstcase IR drop: 2.14e-03 V  Percentage drop : 0.31 %   Total power : 1.61e-02 W
   VSS  Worstcase IR drop: 3.01e-03 V  Percentage drop : 0.43 %

========================  ============  ==================
figure                    release-2     this run
========================  ============  ==================
IR drop VDD               3.49%         0.31%
IR drop VSS               4.09%         0.43%
pins over the slew limit  4 (0.348 ns)  0 (worst 0.285 ns)
setup at SS               -13.6 ps      -15.2 ps
hold at FF                -0.6 ps       -0.4 ps
========================  ============  ==================

DRC passes with the new M8 and M9 straps and their via arrays, on the
windows that sign-off draws. The setup misses are the wavefront's out_ready paths, which this netlist
still has. The hold miss is a wavefront input register that the hold stage
had at 15 ps, now covered by a 25 ps margin for the wavefront inputs' first
registers (``flow/lbist_hub/hold.tcl``, input ports).

The IR figures of this run leave the slices out. Run with ``--only`` in a
folder that held no sign-off report of the slice, the IR step gave each
slice 0 W (``ir/VDD.tcl``; total power 16.1 mW, the top's own). They show
that the top's own cells drop little on the new grid, not the hub's drop.
The third full run, with the slices at 12.65 mW each, read 1.51% on VDD and
1.88% on VSS (record ``release-3``), inside the top's 2.25%.

Not run here: the function checks, equivalence and LVS, which need the new
netlist; the third full run (record ``release-3``) makes them.

.. figure:: images/lbist_hub-run-4-grid.png

   An 80 um by 40 um window of the routed hub over the spine's west end
   (x 80 to 160 um, y 85 to 125 um): M7 (magenta), and the M8 (cyan) and
   M9 (orange) straps on their 6 um pitch, outlines only. Made by
   ``flow/lbist_slice/image_final.py`` with ``WINDOW`` set.
