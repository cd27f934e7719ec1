1.1 GHz grade: placed timing before the fixes
=============================================

These runs place both levels at 0.909 ns with the folded RTL (release
1.1's function in ``rtl/``) and the new budgets, before any RTL or flow
fix, and group the worst 2,000 setup endpoints at SS by the units at their
two ends. Every figure is at SS with placement parasitics and ideal clocks,
with scan flops, clock gates, 5% OCV and 30 ps of uncertainty, so it is an
estimate. The slice was run with 8 threads and the hub with 4.

Slice
-----

The slice synthesized to 3,990.3 um2 of cells beside 649.6 um2 of macros,
51.4% of the frozen 95.04 um core (floorplan line). In this run placement
repair opened SLVT at once and placed no SLVT cell. With the staged repair
of the last section (port registers moved, LVT first), LVT sizing and
buffering reached -49.5 ps and 6 SLVT cells did the rest::

   vt: lvt_repair: 0 SLVT of 28639 cells (0.00%, budget 10%), setup WNS -49.5 ps
   vt: slvt_repair: 6 SLVT of 28638 cells (0.02%, budget 10%), setup WNS 7.0 ps

Worst classes of this run (``slice-place-10``)::

     7.0    177  port rst_n -> u_sequencer    rst_n -> u_sequencer/state_q[2]/D
    23.2     63  port ring -> u_sequencer     ring_in[38] -> u_sequencer/group_prbs_last[14]/D
    44.2    409  port rst_n -> u_checker      rst_n -> u_checker/aligned[4]/D
    66.8     40  u_ring_stop -> port ring     u_ring_stop/ring_out[21] -> ring_out[21]
    78.9    359  u_checker -> u_checker       u_checker/alive_q[441] -> u_checker/history_q[80]/D
    99.3     73  port ring -> u_ring_stop     ring_in[38] -> u_ring_stop/request_data[15]/D

The sender's ``ring_out`` path keeps 66.8 ps with its budget of 609 ps,
against about -27 ps that the review worked out for the old 700 ps (R14).
Every class met at placement, so the slice needed no RTL change.

Routed, the first full slice run (``slice-route-10``, port registers at
their pins, grt setup margin 45 ps) ended at -14.7 ps, on three registers::

   ring_in[38] -> u_sequencer/link_group[1]/D    -14.7 ps
     u_ring_stop/_550_/Y (OR4x2_ASAP7_75t_SL)      111.1 ps
     wire1244/Y, wire1243/Y (BUFx6f, BUFx12f)       69.8 ps of wire to the north edge
   ring_in[38] -> u_sequencer/link_group[2]/D     -1.5 ps
   ring_in[38] -> u_sequencer/train_timeout_q[18] -0.5 ps

The group select's registers are port registers of ``link_group``, whose
pins stood after bit 127 at the east end of the north edge, while their
data comes from a ring word at the west edge. The pins now come before
bit 0, nearest the ring inputs, and the global-route repair's setup margin
is 60 ps. Hold was +5.9 ps at FF, the port registers' clock arrivals lay
within +34.5 ps of the mean at SS (bound 45.4 ps), and SLVT was 0.6% of the
cells.

Hub
---

The hub read the placed slice's views. After placement repair it had 27,006
cells, 4,053 of them flops.

First run (``hub-place-10``), the committed flow of 1.0 GHz::

   placed: setup WNS 5.7 ps, TNS 0.0 ps at SS; hold WNS -7.2 ps at FF, ideal clocks
   Vt: LVT 26471, RVT 0, SLVT 535 (2.0% of cells, limit 25%)

      5.7    140  port wf_w -> u_wavefront     wf_w_out_ready -> u_wavefront/out_valid[3]/D
     10.0     68  u_wavefront -> port wf_e     u_wavefront/show_spare[2]/QN -> wf_e_out_data[25]
     10.7    160  u_corridor -> port mesh_n    u_corridor/mesh_n_out[3]/QN -> mesh_n_out[3]
     11.1     68  u_wavefront -> port wf_w     u_wavefront/show_spare[3]/QN -> wf_w_out_data[5]
     12.3     68  u_wavefront -> port wf_n     u_wavefront/show_spare[0]/QN -> wf_n_out_data[48]
     19.8     68  u_wavefront -> port wf_s     u_wavefront/show_spare[1]/QN -> wf_s_out_data[51]
     72.2      1  u_reset -> u_slice2          u_reset/g_slice[2].u_stage/reset_out_n -> u_slice2/rst_n
     93.2     21  u_axi -> u_summary           u_axi/request_word[1]/QN -> u_summary/read_data[10]/D

All four wavefront output classes met only through SLVT on the shared spare
register's paths, and with ideal clocks. At 1.0 GHz the routed and
extracted hub lost about 90 ps on these against placement (``release-7``:
+11.2 ps routed at ``wf_w_out_data[1]`` after three SLVT swaps).

Second run (``hub-place-11``), the same RTL with every port register moved
to its pins (last section)::

   pins: 810 port registers moved to their pins, 89.5 um on average
   vt: lvt_repair: 0 SLVT of 28861 cells (0.00%, budget 10%), setup WNS -243.2 ps
   vt: slvt_repair: 1367 SLVT of 28914 cells (4.73%, budget 10%), setup WNS -184.3 ps

   -183.3    142  port wf_w -> u_wavefront     wf_w_out_ready -> u_wavefront/out_valid[3]/D
   -146.9     68  u_wavefront -> port wf_e     u_wavefront/show_spare[2]/QN -> wf_e_out_data[40]
    -74.4     68  u_wavefront -> port wf_w     u_wavefront/out_valid[3]/QN -> wf_w_out_valid
    -55.6     68  u_wavefront -> port wf_s     u_wavefront/show_spare[1]/QN -> wf_s_out_data[1]

The one spare register serves all four ports, so its place is the mean of
pins on the west end, the east end, and the north and south corridor: about
225 um from the W and E pins. Each port's ready input also reaches the
shared spare's valid bit, so ``wf_w_out_ready`` runs to the centre and back
to ``out_valid[3]``. No sizing or Vt swap shortens those wires, which is
the case for R15: each port gets its own spare register and select, so that
all its registers can stand at its pins.

Fixes taken into the next run
-----------------------------

- RTL: R15 (a spare register and select for each wavefront port) and R16
  (the AXI request registered on the core side, a reset stage near the
  slices).
- Floorplan: the slice's ``link_group`` pins at the west end of the north
  edge.
- Flow: port registers at their pins after global placement, and LVT sizing
  and buffering before SLVT at placement repair, at both levels.
