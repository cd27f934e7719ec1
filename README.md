# fossa-LBIST

fossa-LBIST is the per-reticle link test and diagnosis hub of a wafer-scale
processor, in ASAP7 at 1.0 GHz. Eight hardened `lbist_slice` partitions each
drive and check one 128-wire reticle-boundary link window with
maximum-aggressor, walking-one and PRBS31 patterns, align every wire over a
skew window, and count errors per wire and pattern class. The top level,
`lbist_hub`, holds the AXI4-Lite registers, a March C- sequencer for the
reticle's tile SRAMs, a 1,280-bit defect summary, the wavefront merge that
carries the summaries across the wafer, and one register stage of the
fabric's north-south mesh link.

![Routed hub, M5 (blue), M6 (yellow) and M7 (magenta): eight slices around the spine and the mesh corridor](runs/images/lbist_hub-final.png)

**Status: not signed off.** The first full pass has run through both
levels. The slice is routed, streamed to GDS and signed off as OPEN: 24
checks pass, and slack (setup -37.8 ps at SS, hold -9.1 ps at FF),
electrical, structure and gate-level simulation stay open. The hub is
placed around the slices, clocked by the scripted H-tree (tap spread under
1.5 ps), routed with three router markers left at its north pins, and
assembled with the slice GDS. Its first full sign-off run was stopped at the
end of the session after slack, electrical and structure had failed and
lock, size, design, parasitics, placement, corners and crossings had
passed. Every open item is listed in `signoff/pending`, with its figure and
cause.

## RTL freeze

The RTL is frozen (record `runs/rtl-freeze.rst`): `SKEW_WINDOW` is 4, the
slice outline is 97.20 um x 97.20 um at 51.5% utilization, and the die that
follows is 456.84 um x 228.42 um (104,351.4 um2). After the freeze an RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

Figures name the run in `runs/runs.csv`. Figures before routing use
estimated parasitics, and every figure rests on typical-only SRAM views, so
they are estimates until sign-off passes.

| target | specification | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C | 1.0 GHz | slice, routed and extracted: setup -37.8 ps, TNS -1,527 ps | slice-final-1, slice sign-off |
| | | hub, routed and extracted: setup -27.7 ps (tile_cmd_ready to the March tag timers) | hub sign-off, partial |
| hold, FF | met | slice -9.1 ps; hub -1.9 ps on two wavefront input registers | slice sign-off, hub sign-off, partial |
| uncertainty | 30 ps setup, 8 ps hold | in both levels' SDC | slice sign-off (sdc) |
| slice cells | at most 48,000 (24,000 planned) | 29,444 synthesized | slice sign-off (size) |
| top's own cells | at most 32,000 (16,000 planned) | 21,010 synthesized | hub-synth |
| slice utilization | 52% | 51.5% placed; 53.8% after the tree and repair | check-targets, slice sign-off |
| outline | 2:1 | 456.84 x 228.42 um | check-targets |
| channels between slices | at most 12 um | 10.0 um; corridor 40.0 um, spine 26.0 um | check-targets |
| SLVT share | at most 25% of cells | slice 0.01%, hub 0.19% (52 of 27,312), flat 0.03% | check-targets on the final databases |
| hold buffers | under 10% of cell area | slice 2.6%, hub 3.9%, flat 2.7% | check-targets on the final databases |
| clock insertion | at most 600 ps | 491.8 ps at SS, flat over both levels with extracted parasitics | flat-clock, SS |
| clock skew | 100 ps | 95.4 ps among all flip-flops at SS, flat; slice alone 84 ps | flat-clock, SS; slice sign-off |
| tap spread across slices | at most 15 ps | 8.3 ps at SS, flat and extracted (0.5 ps at global route) | flat-clock, SS; hub-grt |
| static IR drop | 3% per rail (0.75% slice, 2.25% top) | slice 0.51%; hub not reached in this pass | slice sign-off (ir) |
| events retired per 1,000 cycles | at least 2,000 | 2,000 | slice sign-off (goals) |
| wavefront hop | at most 4 cycles | 4 | slice sign-off (goals) |
| coverage | 90% of lines and branches | slice 100% and 100%; hub 100% and 99.5% | slice sign-off, coverage-1 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 17 of 20 at both levels | slice sign-off, coverage-1 |
| scan shift | every chain | slice final netlist: 4 chains of 1,097 pass; hub placed netlist: 8 chains of 4,890 pass | scan-shift runs |
| DRC, LVS | clean | slice: no marker, LVS clean; hub: 3 router markers at the north pins, deck not reached | slice sign-off, hub-route |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
OpenSTA (`sta`), KLayout, Verilator and Icarus Verilog, with the ASAP7 kit in
the flow's platform folder. Only `SIGNOFF PASS` counts as signed off.

## Use

    make test            # what CI runs: bench, coverage, mutants, slice to placement, early checks
    make signoff         # both levels from a clean checkout to GDS, sign-off runs and own checks (hours)
    make bench           # signoff's design and bench checks at both levels
    make xcheck          # four-state Icarus run: no control output unknown after reset
    make slice-place     # slice: synthesis, floorplan, grid, placement
    make slice-cts slice-route slice-eco slice-final   # slice tree, routing, ECO, fill and GDS
    make slice-abstract SLICE_ABSTRACT_SOURCE=final    # slice LEF and SS, TT, FF views for the top
    make hub-place hub-cts hub-grt hub-route hub-final # hub through GDS with the slices assembled
    make hub-handoff     # hub GDS, LEF, netlist, SPEF, SDC and SS, TT, FF views
    make flat-timing flat-clock     # flat timing and clock report over both levels
    make scan-shift-slice scan-shift-hub             # scan shift through every chain
    make check-targets   # SLVT share, hold buffers, utilization, channels, outline, pin sides

A stage is redone when the content of its inputs changes. CI (`.ci/run`,
which calls `make test`) took 20 minutes on a clean checkout at the last
landing that was measured, before the coverage steps joined it. Builds go to
`build/`. Run records are in `runs/`, constraints in `constraints/`, the flow
in `flow/`, and the sign-off configuration and the open items in `signoff/`.
