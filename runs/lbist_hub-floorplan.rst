lbist_hub: floorplan and power grid
===================================

The floorplan script derives the die from the slice's abstract. With the
slice at 108 um square, the width is 4 x 108 + 2 x 10 + 40 + 2 x 4 = 500 um,
rounded up to two placement sites, and the height is half of it:

.. list-table:: Outline from the 108 um slice
   :header-rows: 1

   * - figure
     - value
   * - die
     - 500.040 x 250.020 um (2:1)
   * - channels S0-S1, S2-S3, S7-S6, S5-S4
     - 9.984 to 10.032 um
   * - corridor S1-S2, S6-S5
     - 39.984 um
   * - spine
     - 26.040 um
   * - area outside the slices
     - 30,093 um2 of core, 19,955 um2 of it in free rows

An earlier copy of the slice at 112.32 um gave 517.320 x 258.660 um with the
same channels and spine, so the script follows the slice without edits.

The slices are placed by ``place_macro``, which puts their pins on the top's
tracks, so the positions move by up to 24 nm from the nominal grid. Every
``link<i>_*`` pin is placed straight over the slice pin that it drives or
receives, and all 3,512 ports passed the side check. Two problems came up
while the scripts were written, and both changed the scripts.

Keep-out in the channels
------------------------

The first version put hard placement blockages in the four plain channels.
On a port-level stand-in of the hub, used before the RTL landed, global
placement left two timing buffers inside a blocked channel, 43 um from the
nearest free row, and legalization stopped::

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  place6551
   [INFO DPL-0035]  place6593
   [ERROR DPL-0036] Detailed placement failed.

A blockage inside rows is not enough to keep the global placer out. We now
remove the rows instead: ``tapcell`` cuts rows within half a channel (5 um)
of every slice side, so the channels have no rows at all, and the placer
never puts a cell there. The rows 1.08 um above and below each slice stay,
because the link port buffers need them.

Thin edge bands in the grid
---------------------------

With the 112.32 um slice the rows between the top slice row and the north die
edge formed a band 1.8 um high. The regular M6 pitch of 4.32 um missed it, so
the M7 straps crossing the band had nothing to connect to, and pdngen gave
up::

   [WARNING PDN-0178] Remaining channel (1.0800, 255.8400) - (241.5920, 257.5890) on M7 for nets: VDD
   [WARNING PDN-0178] Remaining channel (273.4480, 255.8400) - (516.2400, 257.5890) on M7 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

With the earlier 92 um stand-in the pitch happened to land a pair in the band,
so the fault depends on the slice size. Two changes fix it for any size. The
top grid's M7 straps now stand only between the slices (one pair in each
channel, two in the corridor), since the slice grid already carries M7 over
the slices. And a band that no regular M6 pair reaches gets one M6 pair at
its centre. After that::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table:: Before and after
   :header-rows: 1

   * - version
     - channel keep-out
     - top grid M7
     - result
   * - first
     - hard blockages
     - every 10.8 um over the whole core
     - DPL-0036 (stand-in), PDN-0179 (112.32 um slice)
   * - now
     - no rows in the channels
     - only between the slices, plus M6 pairs in thin bands
     - legal placement, both nets connected

Not checked
-----------

- The grid has not been routed or checked against the rules deck, so the
  M6 to M7 and M8 to M9 cut pitches are set from the kit's known spacing
  faults and are not yet proven.
- Static IR drop has not been run. The M8 and M9 straps (1.6 um on a 25 um
  pitch) are a first choice, not sized for the 2.25% share.
- pdngen still removes 223 via stacks (PDN-0195) on the 108 um floorplan,
  most of them from M2 to M5 on the rows next to the slice halos, where they
  would clash with the slice grid. Those rails are fed along their length from the next straps,
  and both nets are connected, but the drop on them is not known yet.
