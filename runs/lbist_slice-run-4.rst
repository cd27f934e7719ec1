Slice, fourth pass: the clock leaf fix routed, and setup margin on the checker
==============================================================================

Release-2 left the slice with one miss, clock slew at eight ``u_regs``
registers whose leaf net ran round bank 1's register file (64.9 ps at TT
against 60). The tree stage now puts a leaf buffer that the legaliser left
over 8 um from its registers' mean back beside them (commit 6ec1a79). A
routed trial of that change (record ``lbist_slice-run-3``, trial section)
passed clock slew and electrical, but setup read -0.8 ps, where release-2
had read +7.2 ps on the same netlist.

Setup on the checker
--------------------

Both routes lose on the same family of paths: ``u_checker/alive_q[441]``
through the alive-bits AND tree into the capture enables of
``history_q``. The trial's global-route database read the worst of them at
+28.7 ps, its sign-off at -0.8 ps::

   grt   AND4x1 _15238_  11.0 fF  145.6 ps slew   92.8 ps
         AND5x1 _15262_  13.1 fF  170.8 ps slew  110.6 ps
   route AND4x1 _15238_  13.6 fF  178.5 ps slew  103.9 ps
         AND5x1 _15262_  15.1 fF  197.6 ps slew  119.5 ps

The data path is ten gates deep and 30 ps slower once routed, mostly in x1
AND gates that drive 11 to 15 fF of wire. The launch clock (the gated
``alive_clk`` branch) also arrives 35 ps after the capture clock
(``history_clk``). The global-route repair kept 20 ps of setup, so these
paths at +28.7 ps were never sized. The margin is now 45 ps, which covers
the 30 ps and leaves 15 ps for a rebuild. The repair then sized 55 cells and
added five buffers (against seven and three), and global route read +45.5
ps, with the checker paths at +45.4 ps.

Run
---

``make build/lbist_slice/final.gds`` in the working build folder at
8 threads, from the floorplan (the macro views' dates were newer than the
old floorplan), beside the hub's fourth run and a mutants run. The
tree moved eight leaf buffers back beside their registers, among them
``clkbuf_leaf_237_clk_regs`` (11.6 um). Detailed routing took 81.8 minutes
and left no marker. The trim stage found no driver to change. Sign-off was
run for slack, clocks and electrical only (``--out
build/signoff/slice4_timing``)::

   PASS  electrical   13 of 13 items passed, 206 s
   PASS  slack        36 of 36 items passed, 206 s
   PASS  clocks       10 of 10 items passed, 353 s
   figures: period_ns=1 setup_slack_ns=0.022973 hold_slack_ns=0.001823

``make slice-clock-leaves`` on the final database lists no leaf routed over
20 um and three times its pins' span. Its longest leaf is
``clknet_leaf_249_clk_regs``, 62.4 um for a 24.6 um span, which release-2
also had (54.3 um) and whose slew passes. On release-2's database the same
check fails, on ``clknet_leaf_237_clk_regs`` (66.6 um for 16.3 um).

=======================  =========  =========  =========
figure                   release-2  CTS trial  this pass
=======================  =========  =========  =========
setup at SS (ps)         +7.2       -0.8       +23.0
hold at FF (ps)          +2.3       +1.7       +1.8
clock slew at TT (ps)    64.9       pass       pass
electrical               pass       pass       pass
global-route setup (ps)  +19.6      +28.7      +45.5
hold buffers at grt      741        628        628
design area (um2)        4,932      ..         4,924
=======================  =========  =========  =========

Not run on this build: the rest of sign-off (DRC, LVS, IR and the
function checks), which the third full run (record ``release-3``) makes
from a clean checkout. Hold at FF stays thin (+1.8 ps, from ``ring_in[14]`` in shift mode),
where flat timing has read the slices up to 6 ps better than alone.
