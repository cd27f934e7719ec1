Hub: routing, assembly and the first sign-off run
=================================================

The hub of this pass was placed, clocked and routed against views of the
globally routed slice, whose LEF is the same as the final slice's and whose
mean insertion is 14 ps longer (217.4 against 203.6 ps at SS). Its final
stage, GDS and hand-off views were made with the final slice views by
running ``final.tcl``, the GDS stream and ``handoff.tcl`` on that routed
database. ``make hub-final`` would now place the hub again, since the
views that placement reads have changed.

Detailed route
--------------

On 8 threads the route took 105 minutes (``route.log``: cpu 10:17:12, peak
15.2 GB). The first pass left 14,702 markers, the second 4,105, the third
3,470; from there the count fell to 87, 40 and 15, and settled at 3::

   violation type: Metal Spacing   srcs: net:wf_n_in_data[36]   on Layer M5 at y = 228.18
   violation type: Metal Spacing   srcs: net:wf_n_in_data[42]   on Layer M5
   violation type: Metal Spacing   srcs: net:wf_n_in_data[48]   on Layer M5

The three sit on the north edge, where the wavefront pins stand between the
corridor's mesh pins and the corridor's flank. Earlier passes also flagged
the ``clk`` pin on the west edge, whose net carried the tree's double-width
rule into a pin of single width; the rule belongs only on the nets between
tree buffers. Both need the floorplan to run again.

Final database
--------------

::

   final: setup WNS -31.1 ps, TNS -976.3 ps at SS
   stream: 127 cells, 23 via cells

The GDS holds the hub's cells and, in place of each slice's abstract, the
slice's own GDS (``build/lbist_hub/final.gds``, 139 MB).

.. image:: images/lbist_hub-final.png
   :width: 100%

First sign-off run
------------------

``signoff run signoff/lbist_hub.toml -j 8`` was started on the final hub and
stopped at the end of the session. By then::

   PASS  lock, size, design, parasitics, placement, corners, crossings
   FAIL  structure    s_axi_bresp[0], s_axi_rresp[0] constant; s_axi_araddr[1:0], s_axi_awaddr[1:0], s_axi_wstrb unread
   FAIL  electrical   46 pins over 0.32 ns at SS, worst u_ring/_238_/A 0.398 ns
   FAIL  slack        setup -27.7 ps at SS (tile_cmd_ready to u_march tag_timer), hold -1.9 ps at FF (wf_n_in_data to skid_data)

The project's own checks on the final databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-targets
     - all eleven pass: SLVT 0.19% of the hub's cells and 0.03% flat, hold
       buffers 3.9% of the hub's cell area and 2.7% flat, utilization 51.5%
       placed, outline 2:1, channels 10.03 um, pin sides
   * - flat-clock, SS
     - pass: insertion 491.8 ps, skew among flip-flops 95.4 ps, tap spread
       8.3 ps (extracted; 0.5 ps at global route)
   * - flat-clock FF, flat-timing
     - stopped at the end of the session

Not checked
-----------

- The rest of the hub's sign-off (gate-level runs, equivalence, power,
  drop, DRC, LVS, clocks, constraints) was not reached.
- The hub was not rebuilt with ``make`` from the final slice views.
