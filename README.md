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

**Status: not signed off.** One `make signoff` from a clean checkout
(record `runs/release-2.rst`) has run through both levels, in 4 h 46 min,
to GDS, both sign-off verdicts, flat timing and the flat clock report. The
slice passes 27 checks, with setup +7.2 ps at SS and hold +2.3 ps at FF,
and fails one: clock slew at eight registers whose leaf net runs round a
register file (64.9 ps at TT against 60). The slice's tree now puts such a
leaf buffer back beside its registers; that change is judged at global
route only. The hub routes with no marker, assembles with the slice GDS and
passes 24 checks (bench, gate-level runs, coverage, mutants, equivalence,
clocks, DRC and LVS among them). It stays open on setup (-13.6 ps at 33
wavefront registers), hold (-0.6 ps at two scan inputs), slew at four
pins and IR drop (3.49% and 4.09% against 2.25%), and fails `levels`
through the slice's verdict. Flat over both levels the clock passes
(insertion 489.3 ps, skew 86.2 ps, tap spread 10.6 ps at SS). Every open
item is in `signoff/pending`, with its figure and cause.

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
| clock, SS 0.63 V 100 C | 1.0 GHz | slice: setup +7.2 ps, routed and extracted | slice-signoff-3 |
| | | hub: setup -13.6 ps on 33 endpoints, 31 of them south wavefront outputs behind `wf_s_out_ready` | hub-signoff-3 |
| | | flat over both levels: -4.9 ps at the top (the same path); slices, boundary (+11.0 ps) and ring hops (+68.8 ps) met | flat-timing-3 |
| hold, FF | met | slice +2.3 ps; hub -0.6 ps at two scan inputs; flat -8.1 ps (func) and -2.8 ps (shift) at `scan_in[6]` | slice-signoff-3, hub-signoff-3, flat-timing-3 |
| uncertainty | 30 ps setup, 8 ps hold | in both levels' SDC | slice-signoff-3 (sdc) |
| slice cells | at most 48,000 (24,000 planned) | 29,444 synthesized; 31,783 placed | slice-signoff-3 (size, placement) |
| top's own cells | at most 32,000 (16,000 planned) | 21,621 synthesized; 30,124 placed | hub-signoff-3 (size, placement) |
| slice utilization | 52% | 51.5% placed; 54.6% final | check-targets-3 |
| outline | 2:1 | 456.84 x 228.42 um | check-targets-3 |
| channels between slices | at most 12 um | 10.0 um | check-targets-3 |
| SLVT share | at most 25% of cells | slice 0.06%, hub 0.35%, flat 0.09% | check-targets-3 |
| hold buffers | under 10% of cell area | slice 3.66%, hub 6.83%, flat 3.99% | check-targets-3 |
| clock insertion | at most 600 ps | 489.3 ps at SS, 324.4 ps at FF, flat with extracted parasitics | flat-clock-3 |
| clock skew | 100 ps | 86.2 ps at SS, 69.2 ps at FF, flat | flat-clock-3 |
| tap spread across slices | at most 15 ps | 10.6 ps at SS, 8.1 ps at FF, flat (1.0 ps at global route) | flat-clock-3, hub-grt-3 |
| static IR drop | 3% per rail (0.75% slice, 2.25% top) | slice 0.50%; hub 3.49% (VDD), 4.09% (VSS), worst where each slice's current enters | slice-signoff-3, hub-signoff-3 |
| power | | slice 12.65 mW; hub 117.3 mW with the eight slices (101.2 mW) | slice-signoff-3, hub-signoff-3 |
| events retired per 1,000 cycles | at least 2,000 | 2,000 | slice-signoff-3 (goals) |
| wavefront hop | at most 4 cycles | 4 | slice-signoff-3 (goals) |
| coverage | 90% of lines and branches | slice 100% and 100%; hub 100% and 99.5% | slice-signoff-3, hub-signoff-3 |
| mutants | 26 of 30, 14 of 20 in control | slice 30 of 30 and 17 of 20; hub 29 of 30 and 17 of 20 | slice-signoff-3, hub-signoff-3 |
| scan shift | every chain | slice final: 4 chains pass; hub final: 8 chains with 39,122 scan flops pass | scan-shift-3 |
| DRC, LVS | clean | slice and hub: no marker, LVS clean | slice-signoff-3, hub-signoff-3 |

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
    make handoff         # both levels' GDS, LEF, SS, TT, FF views, netlist, SPEF and SDCs
    make handoff-check   # reads each level's hand-off views back in KLayout and sta
    make flat-timing flat-clock     # flat timing and clock report over both levels
    make scan-shift-slice scan-shift-hub             # scan shift through every chain
    make check-targets   # SLVT share, hold buffers, utilization, channels, outline, pin sides

A stage is redone when the content of its inputs changes. CI (`.ci/run`,
which calls `make test`) took 19.5 minutes on a clean checkout of commit
f1eec74 with an empty HOME, 14 steps passed. `make signoff` took 4 h 46 min
on this machine (15 cores) in record `release-2`. Builds go to
`build/`. Run records are in `runs/`, constraints in `constraints/`, the flow
in `flow/`, and the sign-off configuration and the open items in `signoff/`.
