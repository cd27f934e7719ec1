Hub clock: H-tree, top tree and global route
============================================

``make hub-cts hub-grt`` builds the H-tree from the floorplan
(``flow/lbist_hub/htree.tcl``), hangs the top's registers on a tree below
the root, and routes the hub globally. The slices are read from views of
the globally routed slice (clock tree built, global-route parasitics), whose
mean register insertion is 217.4 ps at SS and 137.2 ps at FF. Figures are
from placement or global-route parasitics and are estimates.

Tree as built
-------------

Every stage is a BUFx12f on the spine's centre line (y = 114.18 um): a
trunk buffer at the west edge and a repeater halfway, the root at the die
centre (x = 228.42 um), a repeater on each arm, the half buffers at 106.21
and 350.60 um, column buffers at 52.62, 159.80, 296.99 and 404.22 um, and one
tap for each slice a row beside its column buffer. Every root-to-tap path
has the same seven buffers::

   htree: root at 228.42 114.18, halves at 106.21 and 350.60, columns at 52.62 159.80 296.99 404.22

Each slice's scan exit latch gets a BUFx2 of its own beside the column
buffer. On the tap net the latch's wire loaded one tap more than another,
and the first tree had a tap spread of 15.8 ps at SS. With the latch
buffers it is 1.3 ps.

Top tree and its latency
------------------------

The tree builder makes the top's tree below ``htree_top``, but it does not
balance the clock gate's AXI branch against the registers' own tree::

   cts: clk registers 485.7 ps, axi_clk registers 403.2 ps at SS
   cts: 4 delay buffers ahead of u_clkdiv/u_gate/u_icg/CLK

Then delay buffers ahead of ``htree_top`` bring the top's mean register
arrival to the taps plus the slice's insertion::

   cts: taps 292.8 ps, slice insertion 217.4 ps
   cts: top mean 513.5 ps, target 510.2 ps

.. list-table:: Clock arrival from the clk pin (ps)
   :header-rows: 1

   * - stage, corner
     - taps
     - tap spread
     - slice registers (taps plus insertion)
     - top registers, min to max (mean)
   * - tree, SS
     - 290.8 to 292.1
     - 1.3
     - 508.2 to 509.5
     - 471.4 to 559.9 (508.2)
   * - tree, FF
     - 169.2 to 170.2
     - 1.0
     - 306.4 to 307.4
     - 265.8 to 325.2 (284.4)
   * - global route, SS
     - 250.4 to 250.8
     - 0.5
     - 467.8 to 468.2
     - 441.2 to 510.2 (476.3)
   * - global route, FF
     - 134.2 to 135.0
     - 0.8
     - 271.4 to 272.2
     - 238.5 to 282.3 (255.3)

The taps come 40 ps earlier after global routing, since the tree's M6 and
M7 wires are faster than the M5 estimate of the placement stage. The
balance is set at SS, so at FF the top's registers lie about 16 ps ahead of
the slices' mean.

Corners in one session
----------------------

With SS and FF loaded together the divided clock ``axi_clk`` took mixed
latencies: at FF its registers were placed 200 ps after the core's, and hold
repair chased 1,011 endpoints that do not miss. Loaded alone, SS gives
441 ps for the same register where the two-corner session gave 310 ps in a
path and 483 ps by pin. Each stage now repairs setup in a session with SS
alone and hold in a session with FF alone (``hold.tcl``)::

   hold: before, WNS -62.5 ps, TNS -12496.1 ps at FF     (after the tree)
   hold: after, WNS 3.9 ps, TNS 0.0 ps at FF
   hold: before, WNS -3.5 ps, TNS -12.9 ps at FF         (after global route)
   hold: after, WNS 4.6 ps, TNS 0.0 ps at FF

Net names
---------

The flat clock run showed the tree's wires lost: the tap read 126 ps in
place of 276 ps, with 656 SPEF warnings. The tree's nets had the names of
their buffers, so OpenSTA read a node such as ``htree_root:2`` as a pin of
the instance ``htree_root``. Every tree net now ends in ``_net``.

Global route
------------

The hub routes on M2 to M7, with nets that drive clock buffers on M6 and M7.
No layer overflows::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        748654   126098      16.84%          0
   M3        953485   237005      24.86%          0
   M4        828799   131544      15.87%          0
   M5        749269   107242      14.31%          0
   M6       1088443    52801       4.85%          0
   M7       2006259    15062       0.75%          0

Setup after repair is met at SS with global-route parasitics. After the
tree it was -24.2 ps, on ``wf_w_out_ready`` to the wavefront's 64
``out_data`` registers, the fan-out that the requirements name as a risk.

Not checked
-----------

- The taps' drops to the slice pins are leaf nets and take the signal
  layers; only the nets that drive clock buffers are held to M6 and M7.
- The final slice's insertion is 203.6 ps at SS, 14 ps less than the views
  used here, so this hub's registers stand about 14 ps after the slices'
  mean.
