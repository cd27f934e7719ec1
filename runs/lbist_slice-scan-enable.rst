Scan enable in the flow's timing
================================

The flow repairs functional and shift paths in one pass, with ``scan_en`` and
``test_mode`` left free. The scan enable then reached every SE pin as a
1 GHz path behind its 500 ps input budget. After a routine RTL update the
placement run ended with its flow-mode worst slack on these paths, and
``repair_timing`` spent 130 SLVT cells on them without closing them::

   worst slack max -10.89        (flow mode, scan_en to SE)
   worst slack max 66.46         (functional mode)
   SL     130 cells   0.4%

These paths do not exist at 1 GHz. In the functional mode the enable is held
low, and it only switches in shift, at 100 MHz. The flow now gives paths from
``scan_en`` ten cycles for setup (and nine back for hold), which is what shift
gives them, so that repair works on real paths only. The SDC files are
unchanged, since signoff holds ``scan_en`` by case analysis in each mode.

.. list-table:: Placement, before and after the multicycle on ``scan_en``
   :header-rows: 1

   * - run
     - cells after synthesis
     - flow-mode WNS (ps)
     - functional WNS (ps)
     - hold WNS (ps)
     - SLVT cells
     - hold buffers
   * - scan enable at 1 GHz
     - 37,709
     - -10.9
     - +66.5
     - +4.4
     - 130
     - 491
   * - ten cycles for ``scan_en``
     - 36,544
     - +63.5
     - +63.5
     - +4.9
     - 0
     - 462

The RTL changed between the two runs, so the functional figures are not a
strict comparison. The flow-mode slack and the SLVT count are.

Worst functional paths of the kept run at SS, ideal clocks::

   ring_out[18]  u_ring_stop/ring_out[18] -> port, 206.5 ps of 270   +63.5
   reg to reg    u_picker/g_half[1].u_half/pending_q[0] ->
                 u_sequencer/u_fail_count/count[6], 17 cells         +153.8
   ring_in       -> u_sequencer/train_timeout_q[9]                  +108.7
   rst_n         -> u_sequencer/link_tx[119]                        +286.5

The ``ring_out`` paths are the tightest because the hold buffers that close
the port's minimum delay (three RVT buffers) sit on them. Hold at FF is
+4.9 ps, on ``ring_out[24]`` and on the register file's ``waddr_in``.

Not checked: shift-mode timing with a built tree, and hold after the tree.
