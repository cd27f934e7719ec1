Seventh make signoff: release 1.1
=================================

``make signoff SIGNOFF_RELEASE=1`` (``scripts/signoff.sh``) was started at
commit 9c87b07 at 07:01 UTC in a fresh clone with an empty ``build/``, on
the same kind of machine as ``release-6`` (15 cores, 48 GB), with
``SIGNOFF_CORES`` at 8, an empty ``HOME`` and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` in the environment. It ran once, in one
pass, from the empty build folder to the verdicts of both levels of
release 1.0 and of release 1.1's ECO'd hub, each also under the release
bars, and ended at 10:28 UTC (3 h 27 min). For about 45 minutes of the run
(07:27 to 07:56 and 08:25 to 08:57) a DRC draw on the first ECO build ran
beside it at 4 cores (see below), so the step times are a little longer
than on an idle machine.

Steps
-----

Each line is the step's status in the run's log (seconds)::

   slice-layout              passed 2123   make slice-final: synthesis to GDS
   slice-abstract            passed 77
   slice-signoff             passed 538    SIGNOFF PASS
   slice-release             passed 729    SIGNOFF PASS under the release bars
   xcheck                    passed 4
   scan-shift-slice          passed 62
   scan-shift-bad            passed 118
   hub-layout                passed 4064   make hub-final: synthesis to GDS
   silent-irq-layout         passed 1696   make silent-irq: patch, synthesis, ECO, GDS
   hub-signoff               passed 1766   SIGNOFF PASS
   handoff                   passed 805    both releases' views
   scan-shift-hub            passed 188
   flat-timing               passed 943    all four mode and corner runs pass
   flat-clock                passed 317
   hub-release               passed 1717   SIGNOFF PASS under the release bars
   silent-irq-signoff        passed 1749   SIGNOFF PASS
   flat-bad                  passed 349
   check-targets             passed 12
   check-targets-bad         passed 156
   handoff-check             passed 463    both releases, SS, TT and FF
   handoff-check-bad         passed 129
   silent-irq-scan-shift     passed 170
   silent-irq-release        passed 1499   SIGNOFF PASS under the release bars
   silent-irq-flat-timing    passed 672    all four mode and corner runs pass
   silent-irq-flat-clock     passed 221
   silent-irq-xcheck         passed 3
   silent-irq-check-targets  passed 10
   signoff: 27 passed, 0 failed

Verdicts::

   SIGNOFF PASS lbist_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lbist_slice: 28 passed; ... (the --release run)
   SIGNOFF PASS lbist_hub: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS lbist_hub: 29 passed; ... (the --release run)
   SIGNOFF PASS lbist_hub_silent_irq: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS lbist_hub_silent_irq: 30 passed; ... (the --release run)

``lock`` reads N/A in the clone, which has no lock folder beside it. In the
working checkout, after the run, ``signoff run ... --only lock`` passes on
all three configurations (``lbist_slice`` and ``lbist_hub`` 2 of 2 items,
``lbist_hub_silent_irq`` 1 of 1), so rtl/ and the hub bench are release
1.0's. That is why the ECO'd hub counted 31 checks under the release bars
in ``silent-irq-1`` and 30 here.

What the run shows
------------------

Release 1.0 rebuilt as it was. The slice's and the hub's figures equal
``release-6``'s: slice setup +23.0 ps at SS, hold +1.8 ps at FF, 29,444
synthesized and 31,671 placed cells; hub setup met at SS, hold +8.3 ps at
FF, 22,482 synthesized cells, 3,944.6 um2, about 402,400 um of wire, 116.1 mW.
The hub's timing ECO repeated ``release-6``'s line for line: three LVT to
SLVT swaps on the path to ``wf_w_out_data[1]``, one driver sized up for
slew, no hold buffers, the ``DRT-1231`` stop on ``net14427`` and a clean
second attempt::

   eco: 1 nets named by DRT-1231 lose their wires: net14427
   eco: detailed route ended with 0 violations
   final: setup WNS 0.0 ps, TNS 0.0 ps at SS

The start database of the ECO, ``build/lbist_hub/eco.odb``, has the same
SHA-256 as ``release-6``'s (65d58f68...). Flat timing (top +15.5 ps at SS,
top hold +8.3 ps at FF) and the flat clock (488.5, 78.2 and 7.6 ps at SS;
322.8, 61.1 and 5.1 ps at FF) equal ``flat-timing-9`` and ``flat-clock-8``.

The ECO repeated ``silent-irq-1``. The estimate, the edit's 26 cells and
11 taps at the same places, the status register on
``clknet_leaf_143_htree_top_net_regs`` (474.6 ps at SS) between
``u_summary/records[2][1]`` and ``u_summary/records[34][1]`` in chain 0,
the repair's 5 swaps, one ``BUFx6f`` drive buffer and 8 path swaps to
SLVT, no hold buffer at FF, and a clean incremental route all came out as
before::

   estimate: the patch adds 183 cells and 189 nets
   repair: 5 cells swapped for setup at SS
   repair: 1 buffers for setup at SS
   repair: 8 cells of the paths swapped to SLVT at SS
   repair: 0 hold buffers at register pins under 6 ps at FF
   route: detailed route ended with 0 violations
   final: setup WNS 0.0 ps, TNS 0.0 ps at SS
   final: u_regs/irq_status[3]$_SDFF_PN0_/D   setup 27.1 ps at SS

The ECO's final netlist and DEF have the same SHA-256 as the first
build's. Its SPEF differs only in the ``*DATE`` line, and KLayout's
``LayoutDiff`` finds no difference between the two GDS streams (nor
between the two builds' hub and slice streams). ``make silent-irq-image``
on this run's GDS gives ``images/lbist_hub-silent-irq-changed-area.png``
byte for byte.

The ECO'd hub's sign-off (``figures`` line and report): setup met at SS
(the worst SS path the lockup latch's borrowing path at 0.0 ps), hold
+8.3 ps at FF, IR drop 1.51% on VDD and 1.88% on VSS (13.1 mV, at
``u_slice7``) against 2.25%, 116.1 mW, 22,665 synthesized cells,
3,948.6 um2, about 403,700 um of wire. ``frozen``: 0 changes of ports, pins, pin
order, outline, placement and clock tree (the ``except`` allows 2), and
every ``except`` name matches a change. ``goals``:

===============  ======  =======
figure           value   goal
===============  ======  =======
cells_added      38      <= 366
cells_moved      0       <= 0
cells_removed    0       <= 0
nets_rerouted    138     <= 150
===============  ======  =======

with 11 cells resized. Bench 15 of 15, coverage, mutants, equivalence
against the patched synthesis, ``rtl``, slack, electrical, LVS and levels
pass. The DRC deck ran on 212 of the die's 1,058 windows.

The project's checks on the ECO'd hub: flat timing passes in both modes
(top setup +7.4 ps at SS, ``u_axi/request_word[1]`` to
``u_summary/read_data[15]``; top hold +8.3 ps at FF; slices +23.0 ps and
+3.9 ps), the flat clock passes (488.1, 78.1 and 7.6 ps at SS; 322.5, 61.0
and 5.1 ps at FF), scan shift passes on 8 chains with 39,140 of 39,140
scan flops chained, the four-state check passes on the patched RTL, and
all 11 targets pass (hub SLVT 0.97%, 308 of 31,728 cells; hub hold
buffers 7.58% of cell area). ``make handoff`` wrote both releases' views,
and ``make handoff-check`` passed on both sets at SS, TT and FF (28
sessions) and on the layout of each level in each set.

Release 1.1
-----------

This run is release 1.1: commit 9c87b07, ``lbist_slice``, ``lbist_hub``
and ``lbist_hub_silent_irq`` ``SIGNOFF PASS`` plainly and under the release
bars, every project check passed on both releases, from an empty build
folder in one pass. Release 1.0's database is rebuilt unchanged in the same
run. Commits after 9c87b07 change no stage of the flow: they add this
record and the documents' figures.

DRC draws on the ECO's GDS
--------------------------

During the run, ``signoff run signoff/lbist_hub_silent_irq.toml --only drc
--seed N -j 4`` ran on the first ECO build's GDS, which is the same layout
as this run's: seed 2 (1,910 s) and seed 3 (1,877 s) each drew 212 windows
and passed. A run of seed 4 was stopped unfinished to keep the machine
from being oversubscribed, and gives no result. With the run's own draw,
at least 212 and at most 636 of the 1,058 windows were checked; the
overlap was not worked out, nor whether any draw covered the changed area
(x 0 to 240 um, y 100 to 145 um).

Not run or not met
------------------

- The DRC deck checks a fifth of the windows a run, as above. The router's
  own count and sign-off's routing check cover the whole die.
- The route stages' failure on violations has been seen to fail only on
  made-up router logs (``make route-guard``), not on a routed database with
  violations.
- The TT corner has no flat run.
- The register files and the log RAM have typical views only, so every
  figure through them is an estimate.
- Hold at the top with the slices' FF views was read from views written
  one corner a session (``flow/lbist_slice/abstract.tcl``, and the hub's
  hand-off views likewise); flat timing, which needs no views, passes at
  FF with +8.3 ps at the top.
