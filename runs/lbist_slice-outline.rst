Slice outline and first placement
=================================

The first full placement of ``lbist_slice`` (``SKEW_WINDOW`` 8) sized the core
from the synthesized area with a 10% allowance for the clock tree and repair,
as the plan's estimate did. The placed slice then stood at 48% instead of
52%, because placement repair added little: 474 hold buffers (0.4% of cell
area) and a few hundred fanout buffers, and no setup repair at all. The
allowance was also visible in the picture, where the two corners of the spine
edge beside the macros stayed empty.

We dropped the allowance. The core is now the scan netlist (each DFFHQN
already swapped for its SDFH) plus the macros at 52%, on a 2.16 um grid. At
38,148 cells that gave a 108.00 um square die (105.84 um core) in place of
112.32 um, and 52% after placement. The tree and the repairs after placement
are expected to add two to three points, which the floorplan check allows
(52% within 3 points).

We also placed once without routability-driven mode. The trial global route
found no overflow either way (M2 is the fullest layer at about 50%), and the
runtime of global placement hardly changed. Wire length was 2.4% lower with
the mode on, so it stays on.

.. list-table:: Placement at SS (setup) and FF (hold), functional mode
   :header-rows: 1

   * - run
     - die (um)
     - utilization
     - WNS (ps)
     - hold WNS (ps)
     - hold buffers
     - overflow
     - wire length (um)
   * - 10% allowance
     - 112.32
     - 48%
     - +66.3
     - +4.7
     - 474
     - not run
     - not run
   * - 52% from the scan netlist
     - 108.00
     - 52%
     - +60.6
     - +4.2
     - 469
     - 0
     - 285,479
   * - same, without routability mode
     - 108.00
     - 52%
     - +63.2
     - +4.1
     - 486
     - 0
     - 292,350

The RTL changed between the first two runs (38,012 and 38,148 cells after
synthesis), which moves the figures by a few ps but not the utilization.

Trial global route of the kept run, M2 to M5::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        269245   136635      50.75%          0
   M3        378710   146764      38.75%          0
   M4        290684    75482      25.97%          0
   M5        279125    18499       6.63%          0

At ``SKEW_WINDOW`` 4
--------------------

Once the window was set to 4, the same sizing gave a 97.20 um square die
(95.04 um core) for 29,447 cells and 4,388 flops. The placed slice stands at
51.5% and places with +63.7 ps of worst setup slack at SS and +4.9 ps of hold
at FF, with 482 RVT hold buffers (0.9% of cell area) and no SLVT. The trial
global route again found no overflow (M2 at 49.7%, wire length 242,442 um).
The worst internal path runs from the alive bits to the history enable in the
checker (``u_checker/alive_q[441]`` to ``u_checker/history_q[75]``, 11 cells,
+94.1 ps). With this outline the hub's die is 4 x 97.20 + 2 x 10 + 40 + 2 x 4 =
456.8 um wide and 228.4 um high, which leaves the planned 26 um spine.

Not checked: detailed routing, the clock tree and any corner but SS for setup
and FF for hold. Clocks are ideal at this stage, so the hold figures leave out
skew inside the slice.
