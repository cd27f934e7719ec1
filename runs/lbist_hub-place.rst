lbist_hub: placement at 1.0 GHz
===============================

These runs place the hub's own cells around the eight slices and time them
at SS and FF with ideal clocks and placement parasitics (``make hub-place
hub-timing``, 4 threads). The slices are read from an early abstract of the
placed 112.32 um slice, so every figure here is an estimate. The target at
this stage is a worst setup slack of -50 ps or better at SS.

.. image:: images/lbist_hub-place.png
   :width: 100%

The picture shows the slices as outlines with their M5 supply pins, the
top's cells in the spine and corridor, and the M9 straps. Most of the logic
sits in the west half of the spine, next to the AXI, tile and wavefront W
pins, and the corridor holds the mesh registers close to their pins.

Slice views used
----------------

The slice's own abstract was not there yet, so we wrote the two timing views
and the LEF from the slice's placed database into our build folder, one
session a corner and without port drivers, as the slice flow does. That
database has no clock tree: its clock net has 1,209 fF on the clock pin, and
``write_timing_model`` records a ``max_clock_tree_path`` of 1,262 ps beside
arcs that were computed with an ideal clock. OpenSTA at the top takes that
latency off every arc, so the first run saw ``ring_out`` change 1,100 ps
before the clock edge::

   0.0    0.0 ^ u_slice2/clk (lbist_slice)
   -1100.7 -1100.7 v u_slice2/ring_out[34] (lbist_slice)

For the runs below, the clock tree path in our copy of the views was set to
0, which makes the arcs consistent with ideal clocks at the top (``ring_out``
then changes 228 ps after the edge). The slice's own abstract will need the
same care until it is written from a database with a clock tree.

Cause
-----

The first placement with these views ended at -61.8 ps. Of the 2,000 worst
endpoints, 737 were inside the wavefront, led by its saturating drop
counters. The path ran through a ripple chain of full and half adders, which
the platform's adder map puts in at synthesis::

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
``SYNTH_ARGS = -noabc``, as in the slice). The counters then come out as
carry-lookahead logic, the wavefront loses its long paths, and the top has 716
fewer cells.

.. list-table:: Before and after, placed, SS setup and FF hold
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

Worst paths now
---------------

From ``reports/summary.txt`` (worst slack in ps, endpoints among the 2,000
worst, start and end unit)::

    14.6    120  port wf_w -> u_wavefront    wf_w_out_ready -> u_wavefront/out_first[3]
    28.3     87  port wf_e -> u_wavefront    wf_e_out_ready -> u_wavefront/out_data[130]
    63.9     68  u_wavefront -> port wf_w    u_wavefront/out_data[247] -> wf_w_out_data[55]
    65.6    155  port wf_s -> u_wavefront    wf_s_out_ready -> u_wavefront/out_data[85]
    73.4    193  port tile -> u_march        tile_cmd_ready -> u_march/tile_cmd[28]
   136.9    550  u_wavefront -> u_wavefront  g_input[3].u_input/main_valid -> g_input[3].u_input/timer[4]
   166.7      5  u_slice3 -> u_slice4        u_slice3/ring_out[38] -> u_slice4/ring_in[38]

The closest paths are now the wavefront ``out_ready`` inputs. Each arrives
550 ps into the cycle and fans out to the enables of its 64-bit output
register, so ``wf_w`` and ``wf_e``, whose pins are at the spine ends, have
the least left (14.6 and 28.3 ps). A register on ``out_ready`` at the port
would remove them, and the tile's ``tile_cmd_ready`` is the same pattern.
The ring hops between slices have more than 160 ps.

Congestion and use
------------------

Global routing of the placed design (signals on M2 to M7, the clock still a
plain net) found no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1308101        178609           13.65%             0 /  0 /  0
   M3             1459931        245511           16.82%             0 /  0 /  0
   M5             1034124         52379            5.07%             0 /  0 /  0
   M7             3289824          3729            0.11%             0 /  0 /  0
   Total         10009004        593013            5.92%             0 /  0 /  0

The top's cells take 3,009.6 um2, 9.6% of the 31,212 um2 of core outside the
slices (global placement: 4,083.6 um2 placed with padding in 20,676.3 um2 of
free rows).

Checks
------

On the placed database the outline check passed every item (2:1 at 517.320
x 258.660 um, channels 9.984 to 10.032 um, corridors 39.984 um, spine
26.040 um, orientations, and the sides of all 3,512 ports), and both modes'
constraints read cleanly with ``check_setup`` clean. The early sign-off run
on the same database gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 12 s
   PASS  exceptions   3 of 3 items passed, 105 s
   PASS  constrained  12 of 12 items passed, 107 s
   PASS  sdc          20 of 20 items passed, 111 s
   SIGNOFF PARTIAL lbist_hub (not signed off): 5 passed

It read the slice as a black box, because the configuration points at the
slice's own views, which were not there yet.

Not checked
-----------

- Every figure rests on our early copy of the slice views, with the clock
  tree path removed, and on typical-only SRAM models inside the slice. The
  run must be repeated on the slice's own abstract.
- Clocks are ideal. The -4.8 ps hold at FF is on inputs with 0 ps minimum
  delay, which will count from the tree's mean arrival once it is built. No
  hold repair has been run.
- Only the functional mode was timed. The shift SDC was read and checked
  (``check_setup`` clean) but not timed on the placed design.
- No clock tree, scan stitching or routing yet, so hold buffers, the 10% hold
  buffer area and the H-tree's M6 and M7 tracks in the spine are open.
