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

![Placed hub: eight slices around the top-logic spine and corridor](runs/images/lbist_hub-place.png)

**Status: not signed off.** Both levels are placed at 1.0 GHz at the slow
corner, and the bench and mutants checks pass at both levels. The slice has a
clock tree and a global route; its detailed routing did not converge yet, and
the hub's H-tree, routing, GDS and the full sign-off runs are not built.
Every open item is listed in `signoff/pending`.

## Targets and results

Figures name the run in `runs/runs.csv` and the commit at which it was made.
Placed figures use ideal clocks and placement parasitics, and rest on
typical-only SRAM views, so they are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, SS 0.63 V 100 C | 1.0 GHz | slice placed WNS +63.7 ps, TNS 0 | slice-place-window-4, e495f93 |
| | | hub placed WNS +10.5 ps, TNS 0; hold at FF -4.7 ps before hold repair | hub-place-97, b6c9c58 |
| | | slice after global route -2.9 ps setup, -7.1 ps hold at FF | slice-grt |
| uncertainty | 30 ps setup, 8 ps hold | in both levels' SDC | early signoff |
| slice cells | at most 48,000 (24,000 planned) | 29,447 at `SKEW_WINDOW` 4 | slice-window-4, e495f93 |
| top's own cells | at most 32,000 (16,000 planned) | 21,010 | hub-synth, 0f35902 |
| slice utilization | 52% | 51.5% (97.20 um square slice) | slice-place-window-4, e495f93 |
| outline | 2:1 | 456.84 x 228.42 um | hub-place-97, b6c9c58 |
| channels between slices | at most 12 um | 10.0 um; corridor 40.0 um, spine 26.0 um | hub-place-97, b6c9c58 |
| SLVT share | at most 25% of cells | slice 0%, hub 30 of 24,533 cells | slice-place-window-4, hub-place-97 |
| hold buffers | under 10% of cell area | 0.9% in the slice, before the clock tree | slice-place-window-4, e495f93 |
| events retired per 1,000 cycles | at least 2,000 | 2,000 | bench `test=workload`, ad30348 |
| wavefront hop | at most 4 cycles | 4 | bench `test=wavefront`, ad30348 |
| clock insertion, skew, tap spread | 600 ps, 100 ps, 15 ps | slice tree alone: 209 to 264 ps at SS, skew 55 ps; H-tree not built | slice-cts |
| static IR drop | 3% per rail (0.75% slice, 2.25% top) | not run | |
| mutants | 85% of 30, 70% of 20 in control | hub 96.7% and 85%, slice 96.7% and 85% | bench-mutants-1 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
the review table (`doc/design_review.rst`), the RTL of both levels at full
size, the self-checking bench with its reference model (twelve runs, all
passing under `signoff`), constraints by mode for both levels, the slice
through placement with its scan chains, the hub through placement, and the
checks that CI runs, among them the four-state check after reset
(`scripts/xcheck.sh`, seen to fail when reset is left out).

Open: the H-tree and the top's clock tree, the slice's detailed routing,
GDS, abstracts from the routed slice, assembly, the full sign-off runs, flat
timing and the flat clock report, the scan shift simulation, and RTL freeze
with coverage.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator and Icarus Verilog, with the ASAP7 kit in the flow's platform
folder. Only `SIGNOFF PASS` counts as signed off.

## Use

    make test            # what CI runs: bench, mutants, slice to placement, early checks
    make bench           # signoff's design and bench checks at both levels
    make xcheck          # four-state Icarus run: no control output unknown after reset
    make slice-place     # slice: synthesis, floorplan, grid, placement
    make slice-abstract  # slice views for the top
    make slice-cts slice-route slice-final   # slice clock tree, routing, fill and GDS
    make hub-place       # hub: synthesis, floorplan, grid, placement
    make hub-timing      # hub timing at SS and FF

CI (`.ci/run`, which calls `make test`) took about 22 minutes on a clean
checkout. Builds go to `build/`. Run records are in `runs/`, constraints in
`constraints/`, the flow in `flow/`, and the sign-off configuration in
`signoff/`.
