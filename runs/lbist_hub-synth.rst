lbist_hub: first synthesis
==========================

We synthesized the hub RTL with ORFS at the slow corner (``CORNER = WC``,
LVT, hierarchy kept with ``SYNTH_MINIMUM_KEEP_SIZE = 0``) and the slices as
hardened blocks, read from the slice's early abstract. The eight ``lbist_slice``
instances are black boxes here, so every count below is the top's own logic.

Result
------

The top comes out at 21,726 cells and 4,011 flops, which is 36% over the
plan's 16,000 cells and within the ceiling of 32,000. The summary and the
wavefront merge are two thirds of it.

.. list-table:: Cells and flops per unit (``make hub-synth``, ``synth_units.txt``)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``u_summary``
     - 8,508
     - 1,365
     - 1,047.6
   * - ``u_wavefront``
     - 6,630
     - 1,375
     - 873.3
   * - ``u_march``
     - 4,103
     - 628
     - 522.2
   * - ``u_regs``
     - 1,042
     - 143
     - 121.3
   * - ``u_corridor``
     - 640
     - 320
     - 116.6
   * - ``u_axi``
     - 475
     - 95
     - 59.1
   * - ``u_ring``
     - 305
     - 79
     - 39.1
   * - ``u_reset``, ``u_clkdiv``, top
     - 23
     - 6
     - 3.1
   * - total
     - 21,726
     - 4,011 (and the divider's ICG)
     - 2,782.3

From the ORFS statistics::

   Chip area for top module '\lbist_hub': 48552.666560
     of which used for sequential elements: 1169.607600 (2.41%)
         4011 1.17E+03   DFFHQNx1_ASAP7_75t_L
            1    0.277   ICGx2_ASAP7_75t_L

(The chip area counts the slices at the area of their timing model.)

Cause
-----

The flops match the plan: 1,280 record bits, 64 written bits and the read
register in the summary, and about 1,100 port and merge registers in the
wavefront. The logic around them does not. The summary has two full read
ports into 1,280 flops, a 64-to-1 register read of 20 bits and the
wavefront's three-records-a-flit read, which ANDs every record with its
select and ORs them into 60 bits. Each costs about 2,500 cells, and the write
enables another 1,280. In the wavefront, the four 64-bit input paths and the
output multiplexer carry most of the cells.

No fix was made here, because the count is inside the ceiling and the area
fits the spine easily (2,782 um2 against about 26,000 um2 of rows outside the
slices). If the count has to come down, the two read ports of the summary are
where the cells are.

Not checked
-----------

- The counts are from the synthesized netlist, before port buffers, repair
  and scan. Scan replacement has not been run at the top.
- The slice views are an early abstract of a placed slice, so nothing here
  depends on them except the black box ports.
