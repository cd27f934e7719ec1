lbist_hub: placement at 1.0 GHz
===============================

These runs place the hub's own cells around the eight slices and time them
at SS and FF with ideal clocks and placement parasitics (``make hub-synth
hub-floorplan hub-pdn hub-place hub-timing``, 4 threads). The slices are
read from early abstracts of the placed slice, so every figure here is an
estimate. The target at this stage is a worst setup slack of -50 ps or
better at SS.

The current run uses the slice at ``SKEW_WINDOW`` 4, a 97.20 um square, whose
views carry a clock tree path of 0 (see the record of the slice abstract).
The die follows from the slice: 4 x 97.2 + 2 x 10 + 40 + 2 x 4 = 456.8 um,
rounded up to two placement sites, gives 456.840 x 228.420 um.

.. image:: images/lbist_hub-place.png
   :width: 100%

The picture shows the slices as outlines with their M5 supply pins, the
top's cells in the spine and corridor, and the M9 straps. Most of the logic
sits in the west half of the spine, next to the AXI, tile and wavefront W
pins, and the corridor holds the mesh registers close to their pins. The
east half of the spine holds little more than the ring, the reset
distribution and the wavefront E logic.

Slice views used
----------------

The placed slice has no clock tree, yet ``write_timing_model`` records its
unbuffered clock net as a ``max_clock_tree_path`` (1,262 ps at SS on the
108 um slice, 767 ps on the 97.20 um one). OpenSTA at the top takes that
path off every arc while the top's clocks are ideal, so the first runs saw
``ring_out`` change 1,100 ps before the clock edge::

   0.0    0.0 ^ u_slice2/clk (lbist_slice)
   -1100.7 -1100.7 v u_slice2/ring_out[34] (lbist_slice)

On the 108 um views we set the path to 0 in a copy in our build folder.
The slice's abstract script now does this for every corner it writes, and
also writes a TT view, so the top reads the views as they are built.

Cause
-----

The first placement with consistent views (a 112.32 um copy of the slice)
ended at -61.8 ps. Of the 2,000 worst endpoints, 737 were inside the
wavefront, led by its saturating drop counters. The path ran through a
ripple chain of full and half adders, which the platform's adder map puts in
at synthesis::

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

The hub's synthesis leaves adders to ABC (``ADDER_MAP_FILE`` empty and
``SYNTH_ARGS = -noabc``, as in the slice). The drop counters then drop out
of the worst paths, the worst slack before repair went from -421 to -28 ps
on the same views, and the top has 716 fewer cells (21,726 to 21,010).

On the 97.20 um slice
---------------------

The hub's netlist has the same 21,010 cells and 4,012 flops as on the
108 um abstract, so the difference between the runs below is the smaller
die and the slices' own arcs.

.. list-table:: Placed, ideal clocks, slice views with clock tree path 0
   :header-rows: 1

   * - figure
     - 108 um slice
     - 97.20 um slice
   * - die (um)
     - 500.040 x 250.020
     - 456.840 x 228.420
   * - core outside the slices (um2)
     - 30,093
     - 27,293
   * - setup WNS before setup repair, SS (ps)
     - no violations
     - -48.2 (102 endpoints)
   * - setup WNS, SS (ps)
     - +23.0
     - +10.5
   * - setup TNS, SS (ps)
     - 0
     - 0
   * - hold WNS, FF (ps)
     - -4.6
     - -4.7
   * - setup WNS, FF (ps)
     - +169.9
     - +121.9
   * - placed cells (with port buffers)
     - 24,767
     - 24,533
   * - cell area (um2)
     - 2,996.0 (10.0%)
     - 3,018.5 (11.1%)
   * - SLVT cells
     - 0
     - 30 (0.1%)
   * - global route usage, overflow
     - 6.03%, 0
     - 6.54%, 0

Setup repair closed all 102 endpoints, with 65 resized cells (32 of them
moved to SLVT), 6 clones and 4 buffers.

Worst paths now
---------------

From ``reports/summary.txt`` (worst slack in ps, endpoints among the 2,000
worst, start and end unit)::

    10.5      1  u_reset -> u_slice3       u_reset/slice_rst_n$_DFF_P_/QN -> u_slice3/rst_n
    14.1      1  u_reset -> u_slice2       u_reset/slice_rst_n$_DFF_P_/QN -> u_slice2/rst_n
    14.5    143  port wf_e -> u_wavefront  wf_e_out_ready -> u_wavefront/out_data[152]$_SDFFCE_PN0P_/D
    15.8      1  u_reset -> u_slice4       u_reset/slice_rst_n$_DFF_P_/QN -> u_slice4/rst_n
    16.5     85  port wf_w -> u_wavefront  wf_w_out_ready -> u_wavefront/out_last[3]$_SDFFCE_PN1P_/D
    75.2    193  port tile -> u_march      tile_cmd_ready -> u_march/tile_cmd[27]$_DFFE_PP_/D
    78.2     74  port wf_s -> u_wavefront  wf_s_out_ready -> u_wavefront/out_data[77]$_SDFFCE_PN0P_/D
    80.0    543  u_regs -> u_wavefront     u_regs/wf_parent[0]$_SDFFE_PN0P_/QN -> u_wavefront/g_input[0].u_input/main_data[30]$_DFFE_PP_/D
   163.7      2  u_ring -> u_slice0        u_ring/head[34]$_SDFF_PN0_/QN -> u_slice0/ring_in[34]
   203.3      5  u_slice3 -> u_slice4      u_slice3/ring_out[36] -> u_slice4/ring_in[36]

The closest paths are now the slices' reset inputs. One register in
``u_reset``, placed in the spine at the east side of the corridor, drives
all eight ``rst_n`` pins, and the view of the 97.20 um slice asks for 693 ps
from the pin to its registers at SS, which leaves the top 277 ps::

     1    3.5   49.9   71.5   71.5 v u_reset/slice_rst_n$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
     2   22.8   49.7   27.1   98.6 ^ u_reset/_5_/Y (INVx6_ASAP7_75t_SL)
     3   29.6   75.7   51.4  150.1 ^ place8296/Y (BUFx5_ASAP7_75t_L)
     1   10.0   36.0  115.4  265.5 ^ place8294/Y (BUFx5_ASAP7_75t_SL)
                36.1    0.7  266.2 ^ u_slice3/rst_n (lbist_slice)
                     -693.3  276.7   library setup time
                              10.5   slack (MET)

The reset reaches the slices between 172 ps (``u_slice6``) and 266 ps
(``u_slice3``) after the edge, while the slice's own constraints assume
150 ps at its pin. The sum still meets timing, because the slice keeps the
difference as its own slack, but the two levels' budgets for ``rst_n``
disagree.

Next come the wavefront ``out_ready`` inputs, as on the 108 um slice. Each
arrives 550 ps into the cycle and fans out to the enables of its 64-bit
output register. Both are within the -50 ps target, so the RTL was left as
it is. A register on ``out_ready`` at the port, and the same for
``tile_cmd_ready``, would remove them::

                      550.0  550.0 v input external delay
     1    4.2   16.8   23.0  575.4 v input1548/Y (BUFx3_ASAP7_75t_SL)
     2   17.1   17.9   54.1  651.5 v u_wavefront/place8651/Y (BUFx12f_ASAP7_75t_SL)
     2    5.4   20.6   61.2  712.7 v u_wavefront/_3953_/Y (OR2x6_ASAP7_75t_SL)
     3   23.3   19.4   59.8  822.8 v u_wavefront/place7481/Y (BUFx16f_ASAP7_75t_SL)
     1    0.6   17.8   30.2  948.1 v u_wavefront/_3985_/Y (AO22x1_ASAP7_75t_L)
                             962.7   data required time
                              14.5   slack (MET)

Hold at FF fails on 178 endpoints by at most 4.7 ps (-556.2 ps in all). All
of them are inputs with a 0 ps minimum delay that reach a register with
little logic (``mesh_n_in``, ``mesh_s_in``, ``tile_rsp_data``, ``rst_n`` and
``s_axi_aresetn``), with ideal clocks. These delays will count from the
tree's mean arrival once it is built, and no hold repair has been run.

Congestion and use
------------------

Global routing of the placed design (signals on M2 to M7, the clock still a
plain net) found no overflow, with 356,361 um of wire::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1143760        168492           14.73%             0 /  0 /  0
   M3             1289787        216485           16.78%             0 /  0 /  0
   M4             1004593         93325            9.29%             0 /  0 /  0
   M5              913635         51626            5.65%             0 /  0 /  0
   M7             2588279          7141            0.28%             0 /  0 /  0
   Total          8374173        547982            6.54%             0 /  0 /  0

The top's cells take 3,018.5 um2, 11.1% of the 27,293 um2 of core outside
the slices.

Checks
------

On the placed database the outline check passed every item (2:1 at
456.840 x 228.420 um, channels 9.984 to 10.032 um, corridors 39.984 um,
spine 26.040 um, orientations, and the sides of all 3,512 ports), both
modes' constraints read with ``check_setup`` clean, and the check failed on
the bad floorplan in ``tests/cases`` as it must. ``make hub-synth`` took
96 s from an empty build folder.

The early sign-off runs, with the TT view of the slice in place::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    a netlist has no taps to judge
   PASS  exceptions   3 of 3 items passed, 84 s
   PASS  constrained  19 of 19 items passed, 85 s
   PASS  sdc          20 of 20 items passed, 91 s
   SIGNOFF PARTIAL lbist_hub (not signed off): 4 passed; not applicable: placement; ...

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 9 s
   PASS  exceptions   3 of 3 items passed, 92 s
   PASS  constrained  19 of 19 items passed, 92 s
   PASS  sdc          20 of 20 items passed, 93 s
   SIGNOFF PARTIAL lbist_slice (not signed off): 5 passed; ...

Not checked
-----------

- Every figure rests on early views of an untreed slice, with its clock tree
  path set to 0, and on typical-only SRAM models inside the slice.
- Clocks are ideal, and no hold repair has been run.
- Only the functional mode was timed. The shift SDC was read and checked
  (``check_setup`` clean) but not timed on the placed design.
- No clock tree, scan stitching or routing yet, so hold buffers, the 10% hold
  buffer area and the H-tree's M6 and M7 tracks in the spine are open.
- pdngen drops some M2 to M5 via stacks along the north edge of the spine,
  under the top row of slices (204 PDN-0195 warnings, 223 on the 108 um
  die). The grid check passes, but the drop is not analysed.
