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

**Status: not signed off.** The second full pass has run through both
levels. The slice's ECO (a tie cell for each load, a buffer at each
switching port, timing repair and a full reroute) closed its timing: its
sign-off run passes 27 checks, setup by +6.2 ps at SS and hold by +0.6 ps,
and stays OPEN on two pins 2.7 ps over the slew limit. The hub, rebuilt
after the AXI reset fix, routes with no marker, assembles with the slice
GDS and passes 21 checks (bench, gate-level runs, coverage, mutants, grid,
LVS, routing among them). Its sign-off run fails on slack (wavefront inputs
and two corridor outputs), electrical, clock slew at the scan lockup
latches, IR drop at the spine's clock buffers, 20 width markers on the
H-tree's double-width wires, and equivalence. Flat over both levels, the
western taps arrive 17 ps after the eastern ones. Every open item is listed
in `signoff/pending`, with its figure and cause.

One item there is the command's own: `[[inserted]]` takes top ports only,
so the slices' scan inputs, which the flow wires to the top chains after
synthesis, can't be listed and fail the hub's equivalence items for macro
inputs. The scan shift simulation through every chain of the final hub
netlist stands in for those connections.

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
| clock, SS 0.63 V 100 C | 1.0 GHz | slice: setup +6.2 ps, routed and extracted | slice sign-off 2 |
| | | hub: setup -16.1 ps at one wavefront input register, -22.0 ps at two corridor outputs | hub sign-off 2 |
| | | flat over both levels: -32.1 ps (wf_w_in_data to its input register), slices +22.8 ps, ring hops +31.6 ps at worst | flat-timing-2 |
| hold, FF | met | slice +0.6 ps (shift), +2.0 ps (func); hub -6.6 ps on 105 wavefront input registers; flat -3.5 ps into the western slices | slice sign-off 2, hub sign-off 2, flat-timing-2 |
| uncertainty | 30 ps setup, 8 ps hold | in both levels' SDC | slice sign-off (sdc) |
| slice cells | at most 48,000 (24,000 planned) | 29,444 synthesized; 31,288 placed | slice sign-off (size) |
| top's own cells | at most 32,000 (16,000 planned) | 21,010 synthesized; 28,451 placed | hub-synth, check-targets |
| slice utilization | 52% | 51.5% placed; 54.2% final | check-targets, slice sign-off |
| outline | 2:1 | 456.84 x 228.42 um | check-targets |
| channels between slices | at most 12 um | 10.0 um; corridor 40.0 um, spine 26.0 um | check-targets |
| SLVT share | at most 25% of cells | slice 0.03%, hub 0.35%, flat 0.06% | check-targets on the final databases |
| hold buffers | under 10% of cell area | slice 2.9%, hub 5.2%, flat 3.1% | check-targets on the final databases |
| clock insertion | at most 600 ps | 500.4 ps at SS, 334.3 ps at FF, flat with extracted parasitics | flat-clock-2 |
| clock skew | 100 ps | 102.6 ps at SS, 81.5 ps at FF, flat; slice alone 82.1 ps | flat-clock-2, slice sign-off 2 |
| tap spread across slices | at most 15 ps | 17.5 ps at SS, 12.8 ps at FF, flat (6.0 ps at global route) | flat-clock-2, hub-grt-2 |
| static IR drop | 3% per rail (0.75% slice, 2.25% top) | slice 0.51%; hub 3.07% (VDD), 2.86% (VSS) | slice sign-off 2, hub sign-off 2 |
| events retired per 1,000 cycles | at least 2,000 | 2,000 | slice sign-off 2 (goals) |
| wavefront hop | at most 4 cycles | 4 | slice sign-off 2 (goals) |
| coverage | 90% of lines and branches | slice 100% and 100%; hub 100% and 99.5% | slice sign-off 2, hub sign-off 2 |
| mutants | 26 of 30, 14 of 20 in control | slice 30 of 30 and 17 of 20; hub 29 of 30 and 17 of 20 | slice sign-off 2, hub sign-off 2 |
| scan shift | every chain | slice final: 4 chains pass; hub final: 8 chains with 39,122 scan flops pass | scan-shift-2 |
| DRC, LVS | clean | slice: no marker, LVS clean; hub: 20 width markers on the H-tree, LVS clean | slice sign-off 2, hub sign-off 2 |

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
which calls `make test`) took 25 minutes on a clean checkout at the last
landing (1,505 s). Builds go to
`build/`. Run records are in `runs/`, constraints in `constraints/`, the flow
in `flow/`, and the sign-off configuration and the open items in `signoff/`.
