1.1 GHz grade: the hub's spine ends, its route and sign-off
===========================================================

These runs follow ``grade-1``, whose placed hub overflowed global route at
the west end of the spine. Every hub run here used 4 threads for placement,
clock tree and global route. Trials were run in folders of their own from
the development build's power-grid database; the committed form was then
rebuilt in the development build by ``make hub-final``.

.. image:: images/lbist_hub-place-grade-2.png
   :width: 100%

The placed hub of ``hub-place-25``: the wavefront port cells stand 20 um in
from each spine end and from the corridor's pins, spread to about half
density (the striped blocks), and the west end's first 20 um hold the pins'
wires.

Where the west end's wires come from
------------------------------------

A trial script (not committed) took the globally placed hub, made a port
placement and counted the nets whose pins lie on both sides of a vertical
cut through the spine, x um from the west edge. It takes under a minute, so
each idea was judged by it before any placement:

==============================================================  ======  ======  ======
port cells moved                                                x = 5   x = 15  x = 30
==============================================================  ======  ======  ======
none (the placer's own positions, as ``hub-place-17``)          410     342     313
every port, three gates deep (``hub-place-16``)                 807     928     865
registers alone, wavefront outputs one gate deep, hold muxes    648     780     687
as above, wavefront ports two gates deep                        701     884     791
wavefront ports only (not the west inputs), AXI and tile alone  558     489     460
==============================================================  ======  ======  ======

A register moved to its pin sends its input, and often its fed-back
output, through the spine instead of one pin wire. The wires that still
crossed were, by driver: the west input buffer's 135 entry registers
(``g_input[3].u_input``, two entries a bit), the tile registers'
feedback, and the slot and spare registers' input logic, 66 NAND2 gates a
port, left at the centre because the mux was built of two NAND levels. So
the flow now moves each moved register's hold mux with it (one gate, or two
where the mux is NAND2 into NAND2), moves the wavefront ports three gates
deep, and leaves the west end's AXI, tile and status registers and the
west wavefront inputs to the placer; their classes met unmoved with 13.9 ps
and more (``hub-place-17``).

Placements
----------

=============  ========  ========  =========================================================
run            placed    overflow  what it showed
=============  ========  ========  =========================================================
hub-place-18   +1.1      8,533     padding every moved cell to 0.6 of density spread the
                                   west block over more of the spine (1,818 nets across
                                   x = 15 um); dropped
hub-place-19   -3.9      9,395     ``hub-place-16``'s moves with the same padding; dropped
hub-place-20   -98.2     117       wavefront ports two gates deep: stops short of the
                                   ready select (``wf_w_out_ready`` -> ``spare_valid[3]``)
hub-place-21   +7.4      109       three gates deep: placement met
=============  ========  ========  =========================================================

Placed WNS is at SS with ideal clocks (ps); overflow is a global route of
the placed hub with the stage's layer adjustments and five extra
iterations. The committed ``hub-place-21`` classes::

     7.4     68  u_wavefront -> port wf_w      show_spare[3] -> wf_w_out_data[57]
    11.6     68  u_wavefront -> port wf_e      show_spare[2] -> wf_e_out_data[1]
    11.9    523  u_wavefront -> u_wavefront    show_spare[3] -> out_valid[3]
    13.2     68  u_wavefront -> port wf_n      show_spare[0] -> wf_n_out_data[34]
    13.9    195  port tile -> u_march          tile_cmd_ready -> u_march/tag_timer[48]
    89.5    135  port wf_w -> u_wavefront      wf_w_in_valid -> g_input[3].u_input/entry_valid[1]

Global route converged, but by detours
--------------------------------------

``hub-place-21`` went on through its clock tree (+3.2 ps at SS, hold
+13.7 ps at FF, port registers within 17.0 ps of the mean) to global route,
which removed its overflow after about 36 extra iterations in 17 minutes.
Setup then read -259.9 ps, and after repair and the incremental route
-725.0 ps (``hub-route-21``)::

   379.5  796.4 ^ clkbuf_6_17__f_htree_top_net_regs/Y (BUFx12f)   (net from clkbuf_5_8_0, 80.7 fF)
    42.9  839.2 ^ clkbuf_leaf_11_htree_top_net_regs/Y (BUFx8)
          841.8 ^ u_wavefront/show_spare[3]/CLK
   405.3 1981.6 v u_wavefront/g_ready[3].u_select/_10_/Y (AND2x2)
         -725.0   slack (VIOLATED)

The net ``clknet_5_8_0_htree_top_net_regs`` runs 18.7 um across the pins'
box, from x = 20.8 to 2.1 um, but its guides went down the west margin, round
``u_slice7`` and up its east channel: 186 um beyond the box, so the west
flit registers' clock came 360 ps late, and the ready select's own net had
been sent the same way. Counted over every net, 263 ran more than 20 um
beyond their pins' box: 124 with pins within 20 um of the west edge (tile,
AXI and wavefront pins) and 110 within 60 um of the east edge (wavefront
pins and the ring hop from ``u_slice3`` to ``u_slice4``). A binned density of the placed hub showed why: the moved cells filled
the spine's first 20 um at each end to 100% and more, and the next 20 um
were almost empty.

The global-route stage now fails on any clock net routed more than 40 um
beyond its pins' box, after writing its database.

Spine ends
----------

==============  =================================  =======  ========  ========  ==========
run             moved cells                        placed   detours   setup     port spread
                                                                      after     (bound
                                                                      repair    45.5)
==============  =================================  =======  ========  ========  ==========
hub-place-22    padded to 0.6 of density           +2.4     (not      -131.7    +152.4
                                                            counted)
hub-place-23    padded to twice their width        +1.0     129       -243.3    +21.4
hub-place-24    also 20 um inward at the west end  +4.6     16        -40.7     +19.9
hub-place-25    also 20 um inward at both ends     +4.6     4         0.0       +26.8
==============  =================================  =======  ========  ========  ==========

``hub-place-23`` still detoured 129 nets at the west end and sent the clock
trunk from the ``clk`` pin 106 um out of its way, which the new check
caught. With the cells 20 um inward at both ends (``hub-place-25``, the
committed form), global route converged in five extra iterations (34 s),
4 nets ran more than 20 um out of their way and no clock net did; setup read
-56.8 ps at global route and met the stage's 30 ps margin after repair.

Route and ECO
-------------

With the hold stage routing the whole hub again after each round of
buffers (hold +6.5 ps at FF, 224 buffers at input ports' first registers,
no clock detour), the committed flow's detailed route (10 threads) ended
with 0 violations after 20,055 in its first pass and 6,129 in its second.
The ECO stage then stopped in its hold session (``eco_hold.tcl``) with
signal 6 inside OpenSTA, a vector index out of range in a timing table, on
the routed database. A clean-clone ``make signoff SIGNOFF_RELEASE=1`` of
commit 1a9ffba stopped in the same session, with signal 11: the slice passed plainly and
under the release bars, xcheck and the slice's scan shift passed, and every
step after the hub's layout failed for want of its final files. The crash
was not investigated before this session ended; release 2.0 is not signed
off.
