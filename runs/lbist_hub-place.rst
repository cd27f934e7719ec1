lbist_hub: placement at 1.0 GHz
===============================

These runs place the hub's own cells around the eight slices and time them
at SS and FF with ideal clocks and placement parasitics (``make hub-place
hub-timing``, 4 threads). The slices are read from early abstracts of the
placed slice, so every figure here is an estimate. The target at this stage
is a worst setup slack of -50 ps or better at SS.

.. image:: images/lbist_hub-place.png
   :width: 100%

The picture is the final run on the slice's own 108 um abstract. It shows the
slices as outlines with their M5 supply pins, the top's cells in the spine
and corridor, and the M9 straps. Most of the logic sits in the west half of
the spine, next to the AXI, tile and wavefront W pins, and the corridor
holds the mesh registers close to their pins.

Slice views used
----------------

The first runs came before the slice's abstract, so we wrote the two timing
views and the LEF from the slice's placed database (112.32 um at that time)
into our build folder, one session a corner and without port drivers, as the
slice flow does. The slice's own abstract (108 um) came later and was used
for the last runs. Both have the same fault. The placed slice has no clock
tree: its clock net has 1,209 fF on the clock pin, and
``write_timing_model`` records a ``max_clock_tree_path`` of 1,262 ps at SS
(966 ps at FF) beside arcs that were computed with an ideal clock. OpenSTA
at the top takes that latency off every arc, so the first run saw
``ring_out`` change 1,100 ps before the clock edge::

   0.0    0.0 ^ u_slice2/clk (lbist_slice)
   -1100.7 -1100.7 v u_slice2/ring_out[34] (lbist_slice)

That hides every path out of a slice. For the runs below, the clock tree path
in our copy of the views was set to 0, which makes the arcs consistent with
ideal clocks at the top (``ring_out`` then changes 228 ps after the edge).
The slice's views need the same change at their source, or must be written
from a database with a clock tree.

Cause
-----

The first placement with consistent views (our 112.32 um copy) ended at
-61.8 ps. Of the 2,000 worst endpoints, 737 were inside the wavefront, led
by its saturating drop counters. The path ran through a ripple chain of full
and half adders, which the platform's adder map puts in at synthesis::

                 0.0    0.0    0.0 ^ u_wavefront/g_input[0].u_input/flit_dropped$_SDFF_PN0_/CLK (DFFHQNx1_ASAP7_75t_L)
     1    3.2   92.7   42.5  166.5 ^ u_wavefront/_4380_/CON (FAx1_ASAP7_75t_SL)
     ...  (3 FAx1 and 12 HAxp5 in series)
     2    2.1   46.1   24.0  917.1 ^ u_wavefront/_4396_/CON (HAxp5_ASAP7_75t_SL)
     1    2.0   16.6   26.5 1023.9 v u_wavefront/_4327_/Y (OA21x2_ASAP7_75t_SL)
                             -61.8   slack (VIOLATED)

Setup repair had already moved the chain to SLVT (562 SLVT cells in all) and
could not shorten it.

Fix
---

The hub's synthesis now leaves adders to ABC (``ADDER_MAP_FILE`` empty and
``SYNTH_ARGS = -noabc``, as in the slice). The drop counters then drop out
of the worst paths, the worst slack before repair goes from -421 to -28 ps,
and the top has 716 fewer cells.

.. list-table:: Before and after, 112.32 um views, placed, SS setup and FF hold
   :header-rows: 1

   * - figure
     - stock adder map
     - adders by ABC
   * - synthesized cells (top's own)
     - 21,726
     - 21,010
   * - WNS before setup repair (ps)
     - -421.2
     - -27.8
   * - setup WNS, SS (ps)
     - -61.8
     - +14.6
   * - setup TNS, SS (ps)
     - -7,470.7
     - 0
   * - hold WNS, FF, ideal clocks (ps)
     - -4.5
     - -4.8
   * - setup WNS, FF (ps)
     - +84.0
     - +139.7
   * - placed cells (with port buffers)
     - 25,835
     - 24,887
   * - cell area (um2)
     - 3,131.4
     - 3,009.6
   * - SLVT cells
     - 562 (2.2%)
     - 22 (0.1%)
   * - global route usage, overflow
     - 6.07%, 0
     - 5.92%, 0

On the slice's abstract
-----------------------

The slice's own abstract is 108 um square, so the die shrank to 500.040 x
250.020 um. We ran the committed flow on it twice: once on the views as they
are, and once on our copy with the clock tree path set to 0.

.. list-table:: 108 um abstract, placed, ideal clocks
   :header-rows: 1

   * - figure
     - views as written
     - clock tree path 0
   * - setup WNS, SS (ps)
     - +17.8
     - +23.0
   * - setup TNS, SS (ps)
     - 0
     - 0
   * - hold WNS, FF (ps)
     - -4.8
     - -4.6
   * - setup WNS, FF (ps)
     - +154.5
     - +169.9
   * - placed cells
     - 24,737
     - 24,767
   * - cell area (um2)
     - 2,992.3
     - 2,996.0
   * - SLVT cells
     - 2
     - 0
   * - global route usage, overflow
     - 6.04%, 0
     - 6.03%, 0

The two agree on the top's own paths. Only the second shows the paths out
of the slices (the ring hop from S3 to S4 has 204.6 ps), so its figures are
the ones we quote. Setup repair found nothing to do in that run
(``RSZ-0098 No setup violations found``).

Worst paths now
---------------

From ``reports/summary.txt`` of the second run (worst slack in ps, endpoints
among the 2,000 worst, start and end unit)::

    23.0    139  port wf_e -> u_wavefront    wf_e_out_ready -> u_wavefront/out_data[129]
    45.4    107  port wf_w -> u_wavefront    wf_w_out_ready -> u_wavefront/out_data[248]
    64.9     30  u_wavefront -> port wf_w    u_wavefront/out_data[245] -> wf_w_out_data[53]
    67.8    193  port tile -> u_march        tile_cmd_ready -> u_march/tag_timer[1][14]
    82.7     83  port wf_s -> u_wavefront    wf_s_out_ready -> u_wavefront/out_data[102]
   100.5    559  u_regs -> u_wavefront       u_regs/wf_parent[1] -> u_wavefront/g_input[2].u_input/in_ready
   195.5      3  u_ring -> u_slice0          u_ring/head[34] -> u_slice0/ring_in[34]
   204.6      5  u_slice3 -> u_slice4        u_slice3/ring_out[38] -> u_slice4/ring_in[38]

The closest paths are the wavefront ``out_ready`` inputs. Each arrives 550 ps
into the cycle and fans out to the enables of its 64-bit output register, so
``wf_e`` and ``wf_w``, whose pins are at the spine ends, have the least left::

                      550.0  550.0 ^ input external delay
     1    1.4   13.6   22.9  575.4 ^ input1548/Y (BUFx2_ASAP7_75t_L)
     2   14.5   35.4   76.1  681.0 ^ u_wavefront/place8771/Y (BUFx6f_ASAP7_75t_L)
    19   10.9   71.2   65.8  896.2 ^ u_wavefront/place7826/Y (BUFx2_ASAP7_75t_L)
     1    0.7   19.5   34.1  930.3 ^ u_wavefront/_4011_/Y (AO22x1_ASAP7_75t_L)
                             953.3   data required time

A register on ``out_ready`` at the port would remove them, and the tile's
``tile_cmd_ready`` is the same pattern.

Congestion and use
------------------

Global routing of the placed design (signals on M2 to M7, the clock still a
plain net) found no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1263535        174272           13.79%             0 /  0 /  0
   M3             1422013        229505           16.14%             0 /  0 /  0
   M5             1007163         57092            5.67%             0 /  0 /  0
   M7             3097526          6476            0.21%             0 /  0 /  0
   Total          9574515        577714            6.03%             0 /  0 /  0

The top's cells take 2,996.0 um2, 10.0% of the 30,093 um2 of core outside
the slices (global placement: 4,073.0 um2 placed with padding in 19,955.2 um2
of free rows).

Checks
------

On the placed database of the slice's abstract the outline check passed
every item (2:1 at 500.040 x 250.020 um, channels 9.984 to 10.032 um,
corridors 39.984 um, spine 26.040 um, orientations, and the sides of all
3,512 ports), both modes' constraints read with ``check_setup`` clean, and
the check failed on the bad floorplan in ``tests/cases`` as it must.

The early sign-off run on the 112.32 um placement, while the slice's views
were still missing, gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 12 s
   PASS  exceptions   3 of 3 items passed, 105 s
   PASS  constrained  12 of 12 items passed, 107 s
   PASS  sdc          20 of 20 items passed, 111 s
   SIGNOFF PARTIAL lbist_hub (not signed off): 5 passed

On the 108 um placement, with the slice's views in place, it stops before
judging the constraints::

   ERROR sdc          0 of 1 items passed, 2 s
           error run: a macro's lib has no entry for TT, typical or typical

The sign-off configuration names only a slow and a fast view for
``lbist_slice``, so that run fails until a typical view is given.

Not checked
-----------

- Every figure rests on early views of an untreed slice, with the clock
  tree path removed in our copy, and on typical-only SRAM models inside the
  slice.
- Clocks are ideal. The -4.6 ps hold at FF is on inputs with 0 ps minimum
  delay, which will count from the tree's mean arrival once it is built. No
  hold repair has been run.
- Only the functional mode was timed. The shift SDC was read and checked
  (``check_setup`` clean) but not timed on the placed design.
- No clock tree, scan stitching or routing yet, so hold buffers, the 10% hold
  buffer area and the H-tree's M6 and M7 tracks in the spine are open.
