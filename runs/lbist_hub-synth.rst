lbist_hub: first synthesis
==========================

We synthesized the hub RTL with ORFS at the slow corner (``CORNER = WC``,
LVT, hierarchy kept with ``SYNTH_MINIMUM_KEEP_SIZE = 0``) and the slices as
hardened blocks, read from an early abstract of the placed slice. The eight ``lbist_slice``
instances are black boxes here, so every count below is the top's own logic.

Result
------

The top comes out at 21,010 cells and 4,011 flops, which is 31% over the
plan's 16,000 cells and within the ceiling of 32,000. The summary and the
wavefront merge are two thirds of it. The first synthesis, with the
platform's adder map, gave 21,726 cells. The adder map was dropped after
placement (see the placement record), which changed the march sequencer most.

.. list-table:: Cells and flops per unit (``make hub-synth``, ``synth_units.txt``)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - cells, stock adder map
   * - ``u_summary``
     - 8,382
     - 1,365
     - 1,039.4
     - 8,508
   * - ``u_wavefront``
     - 6,705
     - 1,375
     - 868.0
     - 6,630
   * - ``u_march``
     - 3,374
     - 628
     - 444.1
     - 4,103
   * - ``u_regs``
     - 1,057
     - 143
     - 122.9
     - 1,042
   * - ``u_corridor``
     - 640
     - 320
     - 116.6
     - 640
   * - ``u_axi``
     - 525
     - 95
     - 62.9
     - 475
   * - ``u_ring``
     - 304
     - 79
     - 40.2
     - 305
   * - ``u_reset``, ``u_clkdiv``, top
     - 23
     - 6
     - 3.1
     - 23
   * - total
     - 21,010
     - 4,011 (and the divider's ICG)
     - 2,697.3
     - 21,726

From the ORFS statistics of the first synthesis::

   Chip area for top module '\lbist_hub': 48552.666560
     of which used for sequential elements: 1169.607600 (2.41%)
         4011 1.17E+03   DFFHQNx1_ASAP7_75t_L
            1    0.277   ICGx2_ASAP7_75t_L

(The chip area counts the slices at the area of their timing model.)

Cause
-----

The flops are close to the plan: 1,280 record bits, 64 written bits and the
read register in the summary, and 1,375 port and merge registers in the
wavefront against the plan's 1,100. The logic around them is what grew. The
summary has two read ports into its 1,280 record flops, a 64-to-1 register
read of 20 bits and the wavefront's read of three records a flit, which ANDs
every record with its select and ORs them into 60 bits. Together with the
write enables they make up the 7,000 summary cells beyond the flops. In the
wavefront, the four 64-bit input paths and the output multiplexer carry most
of the cells.

No fix was made here, because the count is inside the ceiling and the area
fits easily (2,697 um2 against 20,676 um2 of free rows outside the slices).
If the count has to come down, the two read ports of the summary are where
the cells are.

Not checked
-----------

- The counts are from the synthesized netlist, before port buffers, repair
  and scan. Scan replacement has not been run at the top.
- The slice views are an early abstract of a placed slice, so nothing here
  depends on them except the black box ports.
