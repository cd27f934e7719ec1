# fossa-LBIST

fossa-LBIST is the per-reticle link test and diagnosis hub of a wafer-scale
processor, in ASAP7. Releases 1.0 and 1.1 run at 1.0 GHz; release 2.0, the
1.1 GHz speed grade, is under way. Eight hardened `lbist_slice` partitions each
drive and check one 128-wire reticle-boundary link window with
maximum-aggressor, walking-one and PRBS31 patterns, align every wire over a
skew window, and count errors per wire and pattern class. The top level,
`lbist_hub`, holds the AXI4-Lite registers, a March C- sequencer for the
reticle's tile SRAMs, a 1,280-bit defect summary, the wavefront merge that
carries the summaries across the wafer, and one register stage of the
fabric's north-south mesh link.

![Routed hub of release 1.0 (record release-6), M5 (blue), M6 (yellow) and M7 (magenta): eight slices around the spine and the mesh corridor](runs/images/lbist_hub-final-release-6.png)

**Status: release 2.0 (1.1 GHz, `clk` at 0.909 ns) is not signed off.
`lbist_slice` gives `SIGNOFF PASS` at 0.909 ns (29 checks, record
`runs/grade-1.rst`, run `slice-signoff-11`, and again plainly and under the
release bars in run `slice-signoff-12`). The hub's RTL holds the repairs of
records `runs/hub-repairs-1.rst` and `runs/hub-reset-alone-1.rst`, each with
a bench run that fails on the RTL before it. The hub with all of them was
laid out once to GDS (`hub-place-31`), with wire estimates set from the
extracted hub of `hub-route-29` and layers assigned by resistance: routed
with 0 violations, it reads -41.6 ps of setup at SS after extraction. Its
sign-off run (`hub-signoff-31`) gives `SIGNOFF FAIL` with 26 checks passed,
DRC, LVS and IR drop (2.01%) among them. It fails on slack (setup at SS and
15 hold endpoints at FF, -5.3 ps), on four scan outputs without a port
buffer, on levels (the slice's release run was older than the hub's RTL)
and on record (the recorded figures are release 1.x's); the open items are
in `tb/pending`. The latest hub layout, `hub-place-35` with its ECO
`hub-eco-35`, routes with 0 violations, passes sign-off's routing check
(`hub-routing-eco-35`) and reads -37.4 ps of setup at SS in the flow; its
hold at FF, its sign-off and flat timing have not been run.
Release 1.1, commit 9c87b07, and release 1.0, commit e359726, stay signed
off (record `runs/release-7.rst`), and `make release-1.1` rebuilds and signs
off both from commit 9c87b07.**

Release 2.0 takes release 1.1's silent-input interrupt into `rtl/` and its
bench into `tb/`, unchanged, and reimplements both levels at 0.909 ns. The
slice's budgets were worked out again for the shorter cycle (plan, Speed
grade: 1.1 GHz), the slice core is the frozen 95.04 um, and the hub's RTL
gained a spare register and a ready select for each wavefront port, a
core-side register stage for the AXI request and a reset stage for each
half of the die (design review R14 to R18). The placed-timing trials before
and after these fixes are in `runs/grade-place-1.rst` and
`runs/grade-1.rst`.

Release 1.1 added the silent-input interrupt (`IRQ_STATUS[3]` and
`IRQ_ENABLE[3]`) as a functional ECO on release 1.0's routed hub, with its
own sign-off configuration, all at commit 9c87b07 (ECO record
`runs/silent-irq-1.rst`). One `make signoff SIGNOFF_RELEASE=1` from a clean
clone at that commit ran in 3 h 27 min (record `release-7`): `lbist_slice`
(28 checks), `lbist_hub` (29 checks) and the ECO'd hub
`lbist_hub_silent_irq` (30 checks) each gave `SIGNOFF PASS`, plainly and
under the release bars. The ECO'd hub: setup met at SS, hold +8.3 ps at FF,
IR drop 1.88% against 2.25%, DRC and LVS clean; flat top setup +7.4 ps at
SS and hold +8.3 ps at FF; flat clock 488.1 ps insertion, 78.1 ps skew and
7.6 ps tap spread at SS.

Release 1.0 (record `runs/release-6.rst`, commit e359726): `lbist_slice`
and `lbist_hub` `SIGNOFF PASS` at 28 and 29 checks, plainly and under the
release bars: slice setup +23.0 ps at SS and hold +1.8 ps at FF; hub setup
met at SS, hold +8.3 ps at FF, IR drop 1.88%; flat top setup +15.5 ps and
hold +8.3 ps; flat clock 488.5 ps, 78.2 ps and 7.6 ps at SS. `release-7`
rebuilt it with the same figures and the same start database for the ECO.
Releases 1.0 and 1.1 carry four hub faults that release 2.0's RTL repairs:
after a reset a read can be taken before a write that waits, done is set
while the end packet still waits and a parent move then loses it, a
finished wave can mark a newly expected input silent and send its silent
packet after the end packet, and a child that opens a wave before its parent
loses its summary without a silent mark.

For release 2.0, `hub-place-31` ran the hub's sign-off, flat timing and
clock, scan shift and target checks on the final database from the route
(record `runs/hub-reset-alone-1.rst`); the hand-off views at 1.1 GHz have
not been written. For releases
1.0 and 1.1, what was not checked is listed in the records and in the
integration notes: the DRC deck draws a fifth of the hub's windows a run (for the ECO'd
hub three draws, all clean, with their overlap not worked out), the
register files and log RAM have typical views only, so figures through
them are estimates, and the TT corner has no flat run.

## RTL freeze

The RTL is frozen (record `runs/rtl-freeze.rst`): `SKEW_WINDOW` is 4, the
slice outline is 97.20 um x 97.20 um at 51.5% utilization, and the die that
follows is 456.84 um x 228.42 um (104,351.4 um2). After the freeze an RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

Figures name the run in `runs/runs.csv`. Figures before routing use
estimated parasitics, and every figure rests on typical-only SRAM views, so
they are estimates until sign-off passes.

The release 1.1 column gives the ECO'd hub's figures, with the unchanged
slice; a dash means the figure is release 1.0's. The release 2.0 column
gives the 1.1 GHz grade as far as it has run (records `grade-place-1`,
`grade-1` and `grade-2`). Its runs named `-1` come
from the ECO's first build and those named `-2` from `release-7`, with the
same figures.

| target | specification | release 1.0 | release 1.1 (ECO'd hub) | release 2.0 (1.1 GHz, in progress) | runs |
|---|---|---|---|---|---|
| clock, SS 0.63 V 100 C | 1.0 GHz (1.1 GHz for release 2.0) | slice: setup +23.0 ps, routed and extracted | - | slice: setup +39.4 ps at 0.909 ns, routed and extracted | slice-signoff-8, slice-signoff-10, -11 |
| | | hub: setup met at SS (the worst SS path is a lockup latch's borrowing path at 0.0 ps; `wf_w_out_data[1]` +11.2 ps after the ECO's three SLVT swaps) | setup met at SS (the same latch path at 0.0 ps); `irq_status[3]` +27.1 ps | hub: -41.6 ps at SS routed and extracted (57 endpoints, `flit_position[4]` through the summary's record select into `merge_data[56]`); -1.2 ps at global route | hub-signoff-8, silent-irq-signoff-1, -2, hub-place-31, hub-signoff-31 |
| | | flat over both levels: top +15.5 ps, slices +23.0 ps | top +7.4 ps (`request_word[1]` into `u_summary`), slices +23.0 ps | flat: top -41.6 ps at SS | flat-timing-9, silent-irq-flat-1, -2, flat-timing-31 |
| hold, FF | met | slice +1.8 ps; hub +8.3 ps; flat: top +8.3 ps (func and shift) | hub +8.3 ps; flat top +8.3 ps | slice +4.5 ps; hub -5.3 ps at FF (15 west wavefront input registers); flat top -3.4 ps and slice boundaries -0.4 to -1.2 ps | slice-signoff-8, hub-signoff-8, flat-timing-9, silent-irq-signoff-1, -2, silent-irq-flat-1, -2, slice-signoff-11, -12, hub-signoff-31, flat-timing-31 |
| uncertainty | 30 ps setup, 8 ps hold | in both levels' SDC | the same SDC | the same, at 909 ps | slice-signoff-8, hub-signoff-8 (sdc) |
| slice cells | at most 48,000 (24,000 planned) | 29,444 synthesized; 31,671 placed | - | 29,444 synthesized | slice-signoff-8 (size, placement), slice-signoff-11 |
| top's own cells | at most 32,000 (16,000 planned) | 22,482 synthesized; 31,690 placed | 22,665 synthesized; 31,728 placed | 23,774 synthesized; 32,294 placed | hub-signoff-8, silent-irq-signoff-1, -2 (size, placement), hub-place-31 |
| ECO: cells added, moved, removed | at most 366, 0, 0 (the ECO's own goals) | | 38, 0, 0 | (no ECO) | silent-irq-signoff-1, -2 (frozen, goals) |
| ECO: nets routed again | at most 150 | | 138 | (no ECO) | silent-irq-signoff-1, -2 (frozen, goals) |
| slice utilization | 52% | 51.5% placed; 54.5% final | - | 51.5% placed, band 50.8% to 53.2% | check-targets-8, slice-signoff-11 (slice-check) |
| outline | 2:1 | 456.84 x 228.42 um | the same (frozen) | the frozen slice core, 95.04 um | check-targets-8, silent-irq-targets-1, -2, slice-signoff-11 (goals) |
| channels between slices | at most 12 um | 10.0 um | - | not checked | check-targets-8 |
| SLVT share | at most 25% of cells | slice 0.14%, hub 0.93%, flat 0.22% | hub 0.97%, flat 0.23% | slice 0.3%; hub 3.84%, flat 0.74% | check-targets-8, silent-irq-targets-1, -2, slice-signoff-11, check-targets-31 |
| hold buffers | under 10% of cell area | slice 3.45%, hub 7.59%, flat 3.88% | hub 7.58%, flat 3.88% | slice 3.1%; hub 3.45%, flat 3.19% | check-targets-8, silent-irq-targets-1, -2, slice-signoff-11, check-targets-31 |
| clock insertion | at most 600 ps | 488.5 ps at SS, 322.8 ps at FF, flat with extracted parasitics | 488.1 ps, 322.5 ps | 484.9 ps at SS, 314.7 ps at FF | flat-clock-8, silent-irq-flat-1, -2, flat-clock-31 |
| clock skew | 100 ps | 78.2 ps at SS, 61.1 ps at FF, flat | 78.1 ps, 61.0 ps | 88.2 ps at SS, 64.7 ps at FF | flat-clock-8, silent-irq-flat-1, -2, flat-clock-31 |
| tap spread across slices | at most 15 ps | 7.6 ps at SS, 5.1 ps at FF, flat | 7.6 ps, 5.1 ps | 12.6 ps at SS, 9.5 ps at FF | flat-clock-8, silent-irq-flat-1, -2, flat-clock-31 |
| static IR drop | 3% per rail (0.75% slice, 2.25% top) | slice 0.53%; hub 1.88% (worst rail), with each slice's current at one node | hub 1.88% | slice passes; hub 2.01% | slice-signoff-8, hub-signoff-8, silent-irq-signoff-1, -2, slice-signoff-11, hub-signoff-31 |
| power | | slice 12.65 mW; hub 116.1 mW with the eight slices | hub 116.1 mW | slice 13.39 mW; hub 125.1 mW with the eight slices | slice-signoff-8, hub-signoff-8, silent-irq-signoff-1, -2, slice-signoff-11, hub-signoff-31 |
| events retired per 1,000 cycles | at least 2,000 | 2,000 | 2,000 | 2,000 | slice-signoff-8, silent-irq-signoff-1, -2 (goals), slice-signoff-11 |
| wavefront hop | at most 4 cycles | 4 | 4 | 4 | hub-signoff-8, silent-irq-signoff-1, -2 (goals), bench (CI) |
| coverage | 90% of lines and branches | slice 100% and 100%; hub 100% and 99.5% | hub 100% and 99.5% | pass at both levels; hub 100% and 99.3% with the repairs | slice-signoff-8, hub-signoff-8, silent-irq-signoff-1, -2, slice-signoff-11, records hub-repairs-1 and hub-reset-alone-1, CI |
| mutants | 26 of 30, 14 of 20 in control | slice 30 of 30 and 18 of 20; hub 29 of 30 and 17 of 20 (survivors judged in the bench's survivor notes) | hub 29 of 30 and 17 of 20, the same survivors | slice 30 of 30 and 18 of 20; hub 29 of 30 and 17 of 20 with the repairs (mutant 14 now caught) | slice-signoff-8, hub-signoff-8, silent-irq-signoff-1, -2, slice-signoff-11, record hub-repairs-1, CI |
| scan shift | every chain | slice final: 4 chains pass; hub final: 8 chains pass | 8 chains pass (chains 0 and 1 one flop longer) | hub final: every chain passes | scan-shift-8, silent-irq-scan-1, -2, scan-shift-31 |
| DRC, LVS | clean | slice and hub: no marker, LVS clean; router count 0 after the hub's route and ECO | no marker, LVS clean, router count 0 | slice: no marker, LVS clean; hub: router count 0, no judged marker, LVS clean | slice-signoff-8, hub-signoff-8, hub-eco-7, silent-irq-signoff-1, -2, slice-signoff-11, -12, hub-signoff-31 |

## Hand-off views

After `make signoff`, `make handoff` writes each level's views from its
final database into `build/handoff/lbist_slice` and `build/handoff/lbist_hub`,
and `make handoff-check` reads them back at SS, TT and FF. On main these are
release 2.0's, which have not been written yet; releases 1.0 and 1.1 write
theirs from commit 9c87b07:

| view | files | made by |
|---|---|---|
| layout | `<level>.gds` (the hub's with the slices' own layout merged in) | copy of the final stream |
| abstract | `<level>.lef` | `write_abstract_lef`, from the final database |
| timing | `<level>_ss.lib`, `<level>_tt.lib`, `<level>_ff.lib` | `write_timing_model`, one OpenROAD session a corner, without port drivers |
| netlist | `<level>.v` | copy of the final netlist |
| parasitics | `<level>.spef` | copy of the final extraction |
| constraints | `<level>.func.sdc`, `<level>.shift.sdc` | `constraints/handoff/generate.tcl`; they read on their own in `sta`, every port delay a number with its reference register and that register's arrivals stated |

The slice folder also holds its mean register insertion per corner. The
integration notes (Integration notes: Hand-off views, Clock, Slice budgets,
Power, Release 1.1, What the views leave out) give release 1.x's figures and what
the views do not model: the register files and the log RAM have typical
timing only and no layout, and the Liberty views hold the `func` arcs only.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
OpenSTA (`sta`), KLayout, Verilator and Icarus Verilog, with the ASAP7 kit in
the flow's platform folder. Only `SIGNOFF PASS` counts as signed off.

## Use

    make test            # what CI runs: bench, coverage, mutants, slice to placement, early checks
    make signoff         # release 2.0: both levels from a clean checkout to GDS, sign-off runs and own checks (hours)
    make signoff SIGNOFF_RELEASE=1  # the same, with each level's run under the release bars added
    make bench           # signoff's design and bench checks at both levels
    make xcheck          # four-state Icarus run: no control output unknown after reset
    make march-reset     # March registers at reset after rst_n that follows a failing test; fails without the reset of the first failing address
    make route-guard     # the hub's route stages fail on a router log with violations left
    make release-1.1     # releases 1.0 and 1.1 rebuilt and signed off from commit 9c87b07, in build/release-1.1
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
which calls `make test`) took 18.3 minutes on a clean clone of commit
ebad2bc with an empty HOME, and all 18 steps passed (run `ci-36`; the clone
lay away from the lock's folder, so its lock check read N/A, and
`signoff run --only lock` on main passed at both levels).
`make signoff` took 4 h 21 min to the hub's verdict on this machine
(15 cores) in record `release-3`, beside other runs; in `release-4` the
slice took 74 minutes to GDS and the hub 2 h from synthesis to its routed
database. In `release-5`, on a faster machine of the same kind, the whole
script ran in 2 h 50 min from an empty build folder, and in `release-6`
(release 1.0) in 2 h 40 min, with 8 threads a step; `release-7` (release
1.1, both releases and the ECO) took 3 h 27 min. Builds go to
`build/`. Run records are in `runs/`, constraints in `constraints/`, the flow
in `flow/`, the sign-off configuration in `signoff/` and the open items in
`tb/pending`. `make release-1.1` needs the repository's history, since it
clones commit 9c87b07; in that clone the lock check reads N/A, as it did in
`release-7`.
