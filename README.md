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

![Routed hub of release-3, M5 (blue), M6 (yellow) and M7 (magenta): eight slices around the spine and the mesh corridor](runs/images/lbist_hub-final.png)

**Status: not signed off at the top level, and release 1.0 is not cut.**
The fourth `make signoff` (record `runs/release-4.rst`, commits e1b4e9f to
0532f6a, run in two passes in one clone) gave `SIGNOFF PASS` for
`lbist_slice`, all 28 checks, both plainly and under the release bars
(setup +23.0 ps at SS, hold +1.8 ps at FF, bit for bit release-3's slice).
Its `lbist_hub` is not signed off: setup misses by 4.4 ps at SS at one
wavefront output (`wf_w_out_data[1]`), and the ECO stage's detailed route,
after a `DRT-1231` stop on one untouched pin, left 16 spacing violations
between supply straps and clock trunk nets. Flat timing over both levels
passes in both modes on that build, and so do the flat clock (insertion
488.5 ps, skew 78.2 ps, tap spread 7.6 ps at SS) and scan shift. The only
hub database that has passed sign-off is the one that the ECO stage made
from release-3's routed hub (`hub-signoff-5`: 28 checks, hold +10.2 ps, IR
1.51% and 1.88%). A clean rebuild no longer reaches that database, because
the hold stage now keeps 25 ps at the wavefront inputs before routing. The
open items are in `signoff/pending`.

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
| clock, SS 0.63 V 100 C | 1.0 GHz | slice: setup +23.0 ps, routed and extracted | slice-signoff-5 |
| | | hub: setup met at SS on release-3's ECO database; -4.4 ps at `wf_w_out_data[1]` in release-4 (open) | hub-signoff-5, hub-final-route-4 |
| | | flat over both levels: top +0.2 ps, slices +23.0 ps | flat-timing-6 |
| hold, FF | met | slice +1.8 ps; hub +10.2 ps; flat: top +2.5 ps (func), +7.1 ps (shift) | slice-signoff-4, hub-signoff-5, flat-timing-5 |
| uncertainty | 30 ps setup, 8 ps hold | in both levels' SDC | slice-signoff-4 (sdc) |
| slice cells | at most 48,000 (24,000 planned) | 29,444 synthesized; 31,671 placed | slice-signoff-4 (size, placement) |
| top's own cells | at most 32,000 (16,000 planned) | 22,482 synthesized; 31,538 placed | hub-signoff-5 (size, placement) |
| slice utilization | 52% | 51.5% placed; 54.5% final | check-targets-4 |
| outline | 2:1 | 456.84 x 228.42 um | check-targets-4 |
| channels between slices | at most 12 um | 10.0 um | check-targets-4 |
| SLVT share | at most 25% of cells | slice 0.14%, hub 0.89%, flat 0.22% | check-targets-5 |
| hold buffers | under 10% of cell area | slice 3.45%, hub about 7.3% with the ECO's buffers (6.99% by the check's name pattern), flat 3.82% | check-targets-5 |
| clock insertion | at most 600 ps | 488.5 ps at SS, flat with extracted parasitics | flat-clock-5 |
| clock skew | 100 ps | 78.2 ps at SS, flat | flat-clock-5 |
| tap spread across slices | at most 15 ps | 7.6 ps at SS, flat | flat-clock-5 |
| static IR drop | 3% per rail (0.75% slice, 2.25% top) | slice 0.53%; hub 1.51% (VDD), 1.88% (VSS), with each slice's current at one node | slice-signoff-4, hub-signoff-5 |
| power | | slice 12.65 mW; hub 116.1 mW with the eight slices | slice-signoff-4, hub-signoff-5 |
| events retired per 1,000 cycles | at least 2,000 | 2,000 | slice-signoff-4 (goals) |
| wavefront hop | at most 4 cycles | 4 | hub-signoff-5 (goals) |
| coverage | 90% of lines and branches | slice 100% and 100%; hub 100% and 99.5% | slice-signoff-4, hub-signoff-5 |
| mutants | 26 of 30, 14 of 20 in control | slice 30 of 30 and 17 of 20; hub 29 of 30 and 17 of 20 | slice-signoff-4, hub-signoff-5 |
| scan shift | every chain | slice final: 4 chains pass; hub after the ECO: 8 chains pass | scan-shift-4, scan-shift-5 |
| DRC, LVS | clean | slice: no marker, LVS clean (release-4); hub: clean on release-3's ECO database, 16 router spacing violations in release-4 (open) | slice-signoff-5, hub-signoff-5, hub-eco-4 |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
OpenSTA (`sta`), KLayout, Verilator and Icarus Verilog, with the ASAP7 kit in
the flow's platform folder. Only `SIGNOFF PASS` counts as signed off.

## Use

    make test            # what CI runs: bench, coverage, mutants, slice to placement, early checks
    make signoff         # both levels from a clean checkout to GDS, sign-off runs and own checks (hours)
    make signoff SIGNOFF_RELEASE=1  # the same, with each level's run under the release bars added
    make bench           # signoff's design and bench checks at both levels
    make xcheck          # four-state Icarus run: no control output unknown after reset
    make slice-place     # slice: synthesis, floorplan, grid, placement
    make slice-cts slice-route slice-eco slice-final   # slice tree, routing, ECO, fill and GDS
    make slice-abstract SLICE_ABSTRACT_SOURCE=final    # slice LEF and SS, TT, FF views for the top
    make hub-place hub-cts hub-grt hub-route hub-final # hub through GDS with the slices assembled
    make handoff         # both levels' GDS, LEF, SS, TT, FF views, netlist, SPEF and SDCs
    make handoff-check   # reads each level's hand-off views back in KLayout and sta
    make handoff-clock-path         # the hub view's clock tree path against the real arrivals
    make flat-timing flat-clock     # flat timing and clock report over both levels
    make hub-ir-estimate            # the top grid's static drop on the placed hub, for planning
    make slice-clock-leaves         # fails on a slice clock leaf routed round a macro
    make scan-shift-slice scan-shift-hub             # scan shift through every chain
    make check-targets   # SLVT share, hold buffers, utilization, channels, outline, pin sides

A stage is redone when the content of its inputs changes. CI (`.ci/run`,
which calls `make test`) took 17.6 minutes on a clean checkout of commit
e1a74b7 with an empty HOME, 14 steps passed.
`make signoff` took 4 h 21 min to the hub's verdict on this machine
(15 cores) in record `release-3`, beside other runs; in `release-4` the
slice took 74 minutes to GDS and the hub 2 h from synthesis to its routed
database. Builds go to
`build/`. Run records are in `runs/`, constraints in `constraints/`, the flow
in `flow/`, and the sign-off configuration and the open items in `signoff/`.
