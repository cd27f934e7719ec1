Hub: a child's summary after a reset of its parent alone
========================================================

A hub that was reset alone by ``rst_n`` lost a child's summary of a wave
from 128 to 255, with no silent packet for it. This record gives the mend,
its bench run, and the layout of the hub with it (``hub-place-31``), which
also brought the flow's wire estimates in line with the extracted hub.

Fault, cause and mend
---------------------

After ``rst_n`` alone the hub's wave number is 0, which is no wave of a
wafer that kept running. ``lbist_wf_input`` opened on a child's packet only
when its wave was 1 to 127 ahead of the current one, so every wave from 128
to 255 read as older: the child's 23 flits were dropped and counted, the
start that followed on e opened the wave, and the child's end packet then
ended the input. The root got neither the summary nor a silent packet.

Until a wave has opened since reset (``WF_STATUS[8]`` is 0), a hub that is
not the root now opens on a summary, hold, silent or end packet of any wave
from an expected input, and on a start of any wave, 0 included, from any
input. Both terms take the existing ``wave_open`` flop, so the hop stays at
4 cycles. The interface note (Wavefront merge) states the rule.

Bench run ``reset_alone``
-------------------------

The run is appended to the plusargs entry
``+test=wavefront,after_end,child_opens,reset_alone``. Hub 4 (parent n,
expected s, flood s, ``WF_TIMEOUT`` 300) takes part in wave W-1, is reset by
``rst_n`` alone for 8, 14 or 20 cycles with ``s_axi_aresetn`` high, is set
up again, and then gets the child's summary and end of wave W on s, with the
start on e 12, 4 or 20 edges after the child's header, for W = 64, 192 and
255. A last case resets the hub and sends a start of wave 0 on e. Each case
checks the forwarded packets whole on n, ``WF_DROPPED``, ``WF_STATUS`` and
the 4-cycle hop. The shared ``child_first`` task now names a packet that is
missing on n before its other checks.

On commit cf517e2 (before the mend), in a separate work tree:

::

   BENCH FAIL child's summary of wave 192 after rst_n alone, start 4 edges
   later: child's summary dropped, not forwarded on n (WF_DROPPED up by 23)

The W = 64 case passed there, as it should. With the wave-0 case moved to
the front in a scratch copy, it failed too (``wave 0 opened by a start on e
after rst_n alone: one start flooded on s``). On the mended RTL, ``signoff
run --only lock,design,bench,coverage,mutants``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 15 of 15; the extended entry ran 130 checks in 3,944 cycles; 32.7 s
       of simulation for the whole bench
   * - coverage
     - lines 100%, branches 99.3%
   * - mutants
     - hub 29 of 30, control 17 of 20, with the same survivors (20, 93, 96,
       98) as before
   * - four-state check (``scripts/xcheck.sh``)
     - pass

Not tested: an opening after reset by a hold, silent or end packet of a wave
128 or more ahead, a reset during a wave's traffic, and random wave numbers
or delays. The run's wave numbers, delays and reset lengths are fixed.

Wire estimates against the extracted hub
----------------------------------------

The RTL change moves the hub's whole layout, so the routed database of
``hub-route-29`` was read first, to find why it lost about 75 ps from global
route (-4.7 ps) to extraction (-77.8 ps at SS). For its 239 failing
endpoints the extracted slack was compared with the placement estimate and
with a global route of the same database:

.. list-table::
   :header-rows: 1

   * - endpoint
     - extracted
     - placement estimate
     - global route
   * - ``g_input[3].u_input/decision_data[49]``
     - -77.8 ps
     - +28.1 ps
     - +33.0 ps
   * - ``merge_data[46]``
     - -54.4 ps
     - +30.9 ps
     - +27.0 ps
   * - ``g_input[2].u_input/entry_valid[0]``
     - -48.4 ps
     - +35.8 ps
     - +20.4 ps
   * - mean over the 239
     -
     - 65 ps above extraction
     - 42 ps above extraction

The worst paths cross the spine twice in a cycle: from a port's output
stage at the west end to the merge's decision at the centre and back to the
input's decision register. Each has three or four nets of 110 to 180 um,
routed mostly on M4 with short runs on M2 and M3. On those nets the
extraction gave up to 1.3 times the estimated resistance and 1.2 times the
capacitance (``net13496``: 5.3 against 4.0 kohm, 37.7 against 30.8 fF, of
which 29.2 fF coupling), so each stage lost 20 to 45 ps. Across all nets
over 20 fF the extracted capacitance was a median 1.17 times the global
route's.

Two changes follow from this, both judged on the same database at global
route:

- Signal wires are estimated at 1.2 times the platform's capacitance and 1.1
  times its resistance, in every stage (``load.tcl``). The failing
  endpoints then read a mean 5 ps below their extracted slack, half of them
  pessimistic.
- Every global route assigns layers by resistance (``-resistance_aware``),
  which put the long nets of the worst paths on M6. With the scaled wires,
  setup at the estimate went from -91.1 ps to -9.0 ps (TNS -9,314 ps to
  -75 ps), with 0 overflow, in 4.9 minutes against 1.6.

The hold stage at global route timed every round on a fresh global route.
A route of the new placement took 26 minutes, so the rounds now time hold
on placement parasitics, and the stage routes once, at its end, for the
detailed router's guides. The tree's hold stage, which never routed, is
unchanged, and its database was kept.

Layout of ``hub-place-31``
--------------------------

4 threads a stage, 10 for detailed route, with the slice of
``slice-signoff-12``.

.. list-table::
   :header-rows: 1

   * - stage
     - ``hub-place-31``
     - ``hub-route-29`` (earlier RTL, old estimates)
   * - synthesis
     - 23,774 cells
     - 23,809 cells
   * - placement, setup at SS
     - +1.8 ps, 309 SLVT (0.96%), 32,294 cells, 78%
     - +1.5 ps, 151 SLVT (0.49%), 30,710 cells
   * - clock tree, setup at SS
     - -13.9 ps (TNS -28.5 ps)
     - +7.7 ps
   * - port registers from the mean arrival (bound 45.5 ps)
     - +44.0 ps after the tree, +31.4 ps at global route
     - +29.4 ps
   * - hold at FF after the tree's repair
     - +15.0 ps, 38 register and 270 input buffers
     - +15.0 ps
   * - global route
     - 0 overflow in 26 min; -13.5 ps before repair, -1.5 ps after
     - 0 overflow; -4.7 ps after repair
   * - hold stage at global route
     - +9.1 ps at FF, 11 input buffers; setup -1.2 ps at SS after its route
     - +9.9 ps at FF, 268 input buffers
   * - detailed route
     - 0 violations after 14 passes, 2 h 32 min on 10 threads (25,221
       after the first pass)
     - 0 violations, about 1 h 30 min (20,300 after the first pass)
   * - routed and extracted, at SS
     - -41.6 ps, TNS -600.1 ps
     - -77.8 ps

Global route after repair:

::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        747419   206073      27.57%          0
   M3        952536   295881      31.06%          0
   M4        828431   219491      26.49%          0
   M5        739315   138151      18.69%          0
   M6       1074224   121307      11.29%          0
   M7       1944763    61433       3.16%          0
   Total    6286688  1042336      16.58%          0

The worst path at the end of the hold stage's route runs from the input
port ``tile_cmd_ready`` to ``u_march/address[24]`` (-1.2 ps at SS).

.. image:: images/lbist_hub-route-31.png
   :width: 100%

The routed hub of ``hub-place-31``, cells only. The wavefront and the
summary fill the spine's west half and its centre, as in ``hub-route-29``.

The worst extracted path is no longer the input decision of
``hub-route-29``: it runs from ``u_wavefront/flit_position[4]`` through the
summary's record select (``u_summary``) into ``merge_data[56]``, with three
long nets of 95 to 150 ps a stage:

::

   465.8   ^ u_wavefront/flit_position[4]$_SDFF_PN0_/CLK
    49.7   v u_summary/place10259/Y (BUFx5_ASAP7_75t_L)
   128.0   v u_summary/_10783_/Y (OR2x2_ASAP7_75t_L)
   106.5   v u_summary/_11140_/Y (OR4x1_ASAP7_75t_L)
   135.2   v u_summary/_11239_/Y (OA22x2_ASAP7_75t_L)
    24.3   ^ u_wavefront/_5078_/Y (AO21x1_ASAP7_75t_L)
  1318.4   data arrival time, 1276.8 required
   -41.6   slack (VIOLATED)

ECO, final database and sign-off
--------------------------------

The ECO stage read -41.6 ps before its threshold swaps and -37.2 ps after
104 of them, with 3,745 cells on hold paths kept at their threshold. It then
put 50 hold buffers at register pins under 6 ps at FF, which left 100 nets
to route again. The last ECO route took over an hour on ``hub-route-29``, so
it was stopped, and the final database was made from the route
(``make hub-final HUB_FINAL_FROM=route``): -41.6 ps, TNS -600.1 ps at SS,
80,586 um2 at 78%, port registers within 35.7 ps of the mean, tap spread
13.2 ps.

``signoff run signoff/lbist_hub.toml`` on that database
(``hub-signoff-31``):

::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 4 ports meet logic with no buffer or pad between:
         scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   FAIL  slack        26 of 30 items passed
         fail setup/func/SS: -0.041602 ns, u_wavefront/flit_position[4] to
         u_wavefront/merge_data[56]; 57 of 9984 endpoints miss, by 0.598 ns in all
         fail output_setup/func/SS: -0.006127 ns, u_wavefront/show_spare[3]
         to wf_w_out_data[37]; 2 of 1739 endpoints miss
         fail hold/func/FF: -0.005265 ns, wf_w_in_data[39] to
         u_wavefront/g_input[3].u_input/entry_data[39]; 15 of 9984 endpoints miss
         fail hold/shift/FF: the same 15 endpoints

   FAIL  levels       fail lbist_slice: build/signoff/release_slice/report.json
         says PASS, but changed since: rtl/hub/lbist_wavefront.sv,
         rtl/hub/lbist_wf_input.sv
   FAIL  record       10 of 17 items passed (the recorded figures are
         release 1.x's: period 1 ns, setup 0, 22,482 cells)
   SIGNOFF FAIL lbist_hub (not signed off): 26 passed; failed: slack,
   electrical, levels, record; not applicable: frozen, antenna, rebuilt,
   faults

The other 26 checks passed, among them drc (212 of 1,058 windows drawn,
no judged marker), lvs, ir (2.01% drop, 14.1 mV), power (125.1 mW with the
slices), bench, coverage and mutants (hub 29 of 30, control 17 of 20).
The slice's run under the release bars was run again afterwards for the
levels check and gave ``SIGNOFF PASS`` with 29 checks
(``slice-release-31``); the hub was not signed off again.

The four scan outputs are driven straight from a chain's last flop in
``u_axi`` (``assign scan_out[0] = u_axi/_063_``): the port buffers that the
placement stage puts on every output are gone from the final netlist. The
placed database already has ``scan_out[0]`` on the net of
``u_axi/request_data[18]``'s output, so the top chains' stitching in the
placement stage connects each port to its flop's own net past the buffer.
Later repair buffered some of these nets (``scan_out[4]`` has a wire buffer
from global route on), which is why earlier runs passed. Not mended here. The hold misses are the
west wavefront inputs' entry registers, which the stopped ECO's hold buffers
were placed to mend.

The project's own checks on the same databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make flat-timing``)
     - func SS: FAIL, top setup -41.6 ps; func FF: FAIL, top hold -3.4 ps
       and slice boundary hold -0.4 to -1.2 ps (``u_slice0``, 1, 6, 7);
       shift FF: FAIL, top hold -1.2 ps; func TT, shift SS and shift TT
       pass
   * - flat clock (``make flat-clock``)
     - pass: insertion 484.9 ps at SS and 314.7 ps at FF, skew 88.2 ps and
       64.7 ps, tap spread 12.6 ps and 9.5 ps
   * - scan shift (``make scan-shift-hub``)
     - pass, every chain
   * - targets (``make check-targets``)
     - pass: hub SLVT 3.84%, hold buffers 3.45% of the hub's cell area,
       outline 2:1, channels 10.0 um, pin sides

Not run: the ECO's route and a final database from it, a sign-off run under
the release bars, and the hand-off views.
