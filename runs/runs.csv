run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit_note
slice-window-8-early,lbist_slice,synth,,,,,,4708,38012,SKEW_WINDOW 8 trial synthesis of an earlier RTL version
slice-window-12-early,lbist_slice,synth,,,,,,5677,45705,SKEW_WINDOW 12 trial synthesis of an earlier RTL version
slice-place-growth,lbist_slice,place,66.3,0,4.7,,,5804,37476,core sized with a 10% growth allowance: 112.32 um die at 48%
slice-place-52,lbist_slice,place,60.6,0,4.2,0,,5797,37474,core sized from the scan netlist at 52%: 108.00 um die
slice-place-no-routability,lbist_slice,place,63.2,0,4.1,0,,5802,37494,routability-driven placement off for comparison; not kept
hub-synth-adder-map,lbist_hub,synth,,,,,,2782,21726,first synthesis with the platform adder map; slices as black boxes
hub-pdn-thin-band,lbist_hub,pdn,,,,,,,,PDN-0179 on the 1.8 um north band; M7 now only between the slices
hub-place-adder-map,lbist_hub,place,-61.8,-7470.7,-4.5,0,,3131,25835,early slice views; ripple drop counters in the wavefront
hub-synth,lbist_hub,synth,,,,,,2697,21010,adders left to ABC
hub-place,lbist_hub,place,14.6,0,-4.8,0,,3010,24887,early slice views with ideal clocks; adders by ABC
slice-place-scan-enable-1ghz,lbist_slice,place,66.5,0,4.4,,,5744,37025,flow-mode WNS -10.9 on scan_en paths timed at 1 GHz; 130 SLVT cells spent on them
slice-place,lbist_slice,place,63.5,0,4.9,0,,5660,35859,scan_en paths get ten cycles in the flow; no SLVT; 462 RVT hold buffers
slice-window-4,lbist_slice,synth,,,,,,3646,29447,SKEW_WINDOW 4 trial synthesis
slice-window-8,lbist_slice,synth,,,,,,4579,36544,SKEW_WINDOW 8 trial synthesis
slice-window-12,lbist_slice,synth,,,,,,5550,44122,SKEW_WINDOW 12 trial synthesis
hub-place-108-as-written,lbist_hub,place,17.8,0,-4.8,0,,2992,24737,slice abstract 108 um as written; its clock tree path hides slice outputs
hub-place-108,lbist_hub,place,23.0,0,-4.6,0,,2996,24767,slice abstract 108 um with clock tree path 0; ideal clocks
slice-place-ci,lbist_slice,place,63.9,0,4.9,0,,5659,35859,one timing-driven reweighting in global placement; slice-ci 807 s from a clean build
slice-place-window-4,lbist_slice,place,63.7,0,4.9,0,,4653,29055,SKEW_WINDOW 4 from the RTL: 97.20 um die at 51.5%; slice-ci 575 s
hub-place-97,lbist_hub,place,10.5,0,-4.7,0,,3019,24533,slice abstract 97.20 um with clock tree path 0; 456.840 x 228.420 um die; slice rst_n paths now worst
slice-abstract-views,lbist_slice,abstract,,,,,,4580,,SS TT FF views from the placed 97.20 um slice with the clock tree path set to 0 for ideal clocks at the top
slice-cts-cluster-60,lbist_slice,cts,37.7,0,3.0,,,4755,30037,sink clusters of 30 within 60 um: one level less but leaf slew 138 ps at FF after global route; not kept
slice-cts,lbist_slice,cts,40.6,0,1.5,,,4848,30626,LVT tree with the tool's clustering; macro clock pins on own BUFx12f off the register tree; 903 RVT hold buffers
slice-grt,lbist_slice,grt,-2.9,-35.7,-7.1,0,,4857,30733,after repair on routed parasitics: 5 resizes for setup and 88 RVT hold buffers by endpoint; adjustments M2 0.30 M3 0.25 M4 0.15 M5 0.10
slice-route-stopped,lbist_slice,route,,,,,1815,4857,30733,detailed route stopped in its fourth pass: 11484 then 2002 then 1815 router markers; no route.odb
slice-route,lbist_slice,route,-37.8,-1527.3,-9.1,0,0,4159,30733,detailed route converged after its eighth pass (84 min on 8 threads); extracted timing
slice-eco-drt1231,lbist_slice,eco,4.9,0,4.1,,,,,ECO repair before reroute; the reroute stopped three times on DRT-1231 at u_picker wire_fail SI pins; not kept
slice-final-1,lbist_slice,final,-37.8,-1527.3,-9.1,0,0,4159,30733,routed slice without the ECO; fill with all three Vt fillers; GDS and views for the top
hub-cts-htree,lbist_hub,cts,-24.2,-129.7,3.9,,,,,H-tree tap spread 1.3 ps at SS; AXI branch balanced; top mean 513.5 ps against 510.2 ps target; hold repaired with FF alone
hub-grt,lbist_hub,grt,0.0,0,4.6,0,,,,global route with no overflow; tap spread 0.5 ps at SS
hub-route,lbist_hub,route,,,,,3,,,detailed route on 8 threads in 105 min: 14702 markers after the first pass; 3 M5 spacing markers left at the north wavefront pins
hub-final-1,lbist_hub,final,-31.1,-976.3,,,3,,,routed hub filled and extracted (SS alone); slices assembled from their GDS; placed and routed against views of the globally routed slice
hub-signoff-1-stopped,lbist_hub,signoff,-27.7,-712.8,-1.9,,3,,,first full hub sign-off run stopped at the end of the session after slack electrical and structure
flat-clock-ss-1,flat,clock,,,,,,,,insertion 491.8 ps; skew 95.4 ps; tap spread 8.3 ps at SS on the final netlists with extracted parasitics
slice-eco-1,lbist_slice,eco,-45.0,-871.5,4.3,,0,4887,31262,ties for each load; BUFx2 at 45 ports; repair at +11.2 ps; full reroute from the kept guides after DRT-1231 in the incremental one; ring_in paths through the port buffers miss; supply nets marked dont-touch by mistake
hub-trial-grt,lbist_hub,grt,11.6,0,3.0,0,,,28360,trial of the changed hub stages on the old netlist and slice views: critical nets kept from hold repair; 30 ps setup margin at global route (+5.3 ps with 5 ps)
hub-cts-2,lbist_hub,cts,-5.8,-25.3,-10.1,,,,,AXI reset masking in the RTL; views of slice ECO 1; 1257 setup-critical nets kept from hold repair
hub-grt-2,lbist_hub,grt,24.7,0,4.5,0,,,28392,30 ps setup margin and 20% slew margin at global route; hold margin 10 ps
slice-eco-3,lbist_slice,eco,12.2,0,2.0,,0,4891,31288,BUFx4f at the ports and free to resize; repair_design; 20 ps setup margin; signal port nets only marked dont-touch; full reroute converged after 34 passes
hub-route-2,lbist_hub,route,,,,,0,,,detailed route on 10 threads in 76 min: 11519 markers after the first pass and none after the fourth
hub-final-2,lbist_hub,final,-32.5,-70.4,,,0,,28451,corridor outputs and one wavefront input; tree cells reconnected to the rails after global_connect had skipped them
flat-clock-2,flat,clock,,,,,,,,SS insertion 500.4 ps skew 102.6 ps tap spread 17.5 ps (FAIL); FF 334.3 ps 81.5 ps 12.8 ps (PASS)
flat-timing-2,flat,timing,-32.1,,-3.5,,,,,func SS setup -32.1 ps top (wf_w_in_data); func FF hold -3.5 ps link6_rx into u_slice6; shift passes
scan-shift-2,flat,scan,,,,,,,,slice final 4 chains and hub final 8 chains with 39122 scan flops shift through
slice-signoff-2,lbist_slice,signoff,6.2,0,0.6,,0,4193,31288,SIGNOFF OPEN: 27 checks pass; electrical open on two pins at 0.3227 ns of slew against 0.32
hub-signoff-2,lbist_hub,signoff,-22.0,,-6.6,,20,3650,28451,SIGNOFF FAIL: 21 checks pass; slack electrical clocks ir drc equiv rtl fail; levels open
slice-grt-3,lbist_slice,grt,19.6,0,-5.0,0,,,,release-2: port buffers and repairs ahead of routing; 741 hold buffers; one hold endpoint (rst_n) skipped for its setup slack
slice-final-3,lbist_slice,final,7.8,0,0.6,0,0,4932,31783,release-2: route 44 min on 8 threads with no marker; trim swapped one AOI211x1 to SLVT; same databases bit for bit in both builds of the run
slice-signoff-3,lbist_slice,signoff,7.2,0,2.3,,0,4233,31783,SIGNOFF FAIL (release-2): 27 checks pass; clocks fail on clock slew 64.9 ps at TT against 60 at eight u_regs registers whose leaf net runs round a register file
slice-grt-3b,lbist_slice,grt,19.6,0,9.8,0,,,,trial of CTS leaf buffers put back beside their registers on the release-2 placement; 628 hold buffers; not routed in this record
hub-grt-3,lbist_hub,grt,21.0,0,15.0,0,,,,release-2: no overflow; 395 scan hops buffered; taps 1.0 ps apart at SS
hub-final-3,lbist_hub,final,-18.1,-456.7,,0,0,79548,30124,release-2: route 69 min on 10 threads with no marker after the seventh pass; taps 11.1 ps apart at SS (flow's report)
hub-signoff-3,lbist_hub,signoff,-13.6,-293.9,-0.6,,0,3878,30124,SIGNOFF FAIL (release-2): 24 checks pass; slack electrical ir open; levels fail on the slice's FAIL; record fail until recorded again
flat-timing-3,flat,timing,-4.9,-57.4,-8.1,,,,,release-2: func SS setup -4.9 ps top (wf_s_out_ready); func FF hold -8.1 ps and shift FF -2.8 ps at scan_in[6]; slices boundary and ring hops pass
flat-clock-3,flat,clock,,,,,,,,release-2: SS insertion 489.3 ps skew 86.2 ps tap spread 10.6 ps; FF 324.4 ps 69.2 ps 8.1 ps (PASS)
scan-shift-3,flat,scan,,,,,,,,release-2: slice final 4 chains and hub final 8 chains with 39122 scan flops shift through
check-targets-3,flat,targets,,,,,,,,release-2: all 11 targets pass; the bad-input run could not make its hub SLVT case (dont-touch H-tree cells); fixed after
handoff-1,both,handoff,,,,,,,,release-2 databases: views byte for byte as the run's own; stand-alone SDCs read the project SDC's worst slacks at SS and within 2.2 ps at FF; handoff-check passes; its four bad inputs fail it
slice-run-4,lbist_slice,signoff-partial,23.0,0,1.8,,0,4924,,working build at ef983c1 scripts: grt setup margin 45 ps and leaf buffers home; slack clocks electrical pass; no leaf detour
hub-run-4,lbist_hub,signoff-partial,-15.2,-107.1,-0.4,0,,,,release-2 netlist with the new grid scan-input hold and grt slew margin: IR 0.31% VDD 0.43% VSS with the slices at 0 W; electrical grid routing clocks pass; setup on wavefront out_ready paths
slice-signoff-4,lbist_slice,signoff,23.0,0,1.8,0,0,4225,31671,release-3 at 9719c5f: SIGNOFF PASS (28 checks)
hub-signoff-4,lbist_hub,signoff,0.0,0,3.6,0,0,3921,31360,release-3 at 9719c5f: SIGNOFF FAIL on electrical (u_corridor/_579_/A 0.3369 ns) and record (synth_cells 22482); IR 1.51% VDD 1.88% VSS; levels pass
flat-timing-4,flat,timing,10.0,0,-3.4,,,,,release-3: func SS setup met (top +10.0 slices +23.0); func FF hold -3.4 ps at wf_s_in_data[0] to entry_data[64]; shift passes
flat-clock-4,flat,clock,,,,,,,,release-3: SS insertion 487.8 ps skew 77.8 ps tap spread 7.4 ps; FF 321.3 ps 60.6 ps 4.8 ps (PASS)
scan-shift-4,flat,scan,,,,,,,,release-3: slice final and hub final chains shift through (scan-shift-slice scan-shift-hub scan-shift-bad pass)
check-targets-4,flat,targets,,,,,,,,release-3: all 11 targets pass; all 9 bad-input cases fail for their own reason
hub-signoff-5,lbist_hub,signoff,0.0,0,10.2,0,0,3934,31538,ECO stage (commit 441a2ee scripts) on release-3's routed hub: SIGNOFF PASS (28 checks; record written); IR 1.51% VDD 1.88% VSS
flat-timing-5,flat,timing,9.7,0,2.5,,,,,release-3 slice with the ECO'd hub: all four mode and corner runs pass; top hold +2.5 ps func FF
scan-shift-5,flat,scan,,,,,,,,ECO'd hub final with release-3 slice: 8 hub chains shift through (scan-shift-hub PASS)
check-targets-5,flat,targets,,,,,,,,ECO'd hub: all 11 targets pass (hub SLVT 0.89%; hold area 6.99% by the check's name pattern)
slice-signoff-5,lbist_slice,signoff,23.0,0,1.8,0,0,4225,31671,release-4 (commit e1b4e9f): SIGNOFF PASS 28 checks and SIGNOFF PASS under --release; bit for bit release-3's slice
hub-route-preview-4,lbist_hub,eco,,,,,72,,,copy of release-4's hub from release-3's identical slice: ECO with 50 hold buffers stopped on DRT-1231 then left 72 violations
hub-final-route-4,lbist_hub,signoff,-4.4,,8.3,0,,,,copy of release-4's routed hub with HUB_FINAL_FROM=route: --only slack electrical: setup -4.4 ps at wf_w_out_data[1]; electrical passes
hub-eco-4,lbist_hub,eco,-8.7,-8.7,,0,16,,,release-4 second pass (commit 0532f6a): ECO sized 1 driver and added no hold buffer; DRT-1231 retry left 16 Metal Spacing violations
flat-timing-6,flat,timing,0.2,0,24.2,,,,,release-4: all four mode and corner runs pass; top setup +0.2 ps at wf_w_out_data[1]
flat-clock-5,flat,clock,,,,,,,,release-4: SS insertion 488.5 ps skew 78.2 ps tap spread 7.6 ps (PASS)
scan-shift-6,flat,scan,,,,,,,,release-4: slice and hub final chains shift through (scan-shift-slice scan-shift-hub scan-shift-bad pass)
slice-signoff-6,lbist_slice,signoff,23.0,0,1.8,0,0,4225,31671,release-5 first pass (commit 925bad3): SIGNOFF PASS 28 checks and under --release; same as release-4
hub-signoff-6,lbist_hub,signoff,-4.1,-4.1,8.3,0,0,3945,31690,release-5 first pass (commit 925bad3): SIGNOFF FAIL; setup -4.1 ps at wf_w_out_data[1]; routing and drc fail only on their pending rows
hub-eco-5,lbist_hub,eco,0.0,0,,0,0,,,copy of release-5's routed hub with commit 2d7b2e4's ECO: 3 cells to SLVT; route clean after one DRT-1231 retry in a new session
flat-timing-7,flat,timing,0.2,0,8.3,,,,,release-5 first pass: all four mode and corner runs pass; top setup +0.2 ps func SS; top hold +8.3 ps func FF
flat-clock-6,flat,clock,,,,,,,,release-5 first pass: SS insertion 488.5 ps skew 78.2 ps tap spread 7.6 ps; FF 322.8 61.1 5.1 (PASS)
check-targets-6,flat,targets,,,,,,,,release-5 first pass: all 11 targets pass (hub SLVT 0.92%; hub hold area 7.59%)
hub-eco-6,lbist_hub,eco,0.0,0,,0,0,,,release-5 second pass (commit 2d7b2e4): 3 cells to SLVT; 1 driver sized; DRT-1231 at u_summary/records[31][6]/SE then a new session routed clean (0 violations)
slice-signoff-7,lbist_slice,signoff,23.0,0,1.8,0,0,4225,31671,release-5 second pass (commit 2d7b2e4): SIGNOFF PASS 28 checks and under --release
hub-signoff-7,lbist_hub,signoff,0.0,0,8.3,0,0,3945,31690,release-5 second pass (commit 2d7b2e4): SIGNOFF PASS 29 checks and under --release; IR 1.88%; worst SS setup path a lockup latch borrowing at 0.0 ps
flat-timing-8,flat,timing,15.5,0,8.3,,,,,release-5 second pass: all four mode and corner runs pass; top setup +15.5 ps at wf_w_out_data[1] func SS; top hold +8.3 ps FF
flat-clock-7,flat,clock,,,,,,,,release-5 second pass: SS insertion 488.5 ps skew 78.2 ps tap spread 7.6 ps; FF 322.8 61.1 5.1 (PASS)
check-targets-7,flat,targets,,,,,,,,release-5 second pass: all 11 targets pass (hub SLVT 0.93%; hub hold area 7.59%)
scan-shift-7,flat,scan,,,,,,,,release-5 second pass: slice 4 and hub 8 chains shift through; scan-shift-bad fails its broken chain as it should
slice-signoff-8,lbist_slice,signoff,23.0,0,1.8,0,0,4225,31671,release-6 (release 1.0; commit e359726; one pass from an empty build folder): SIGNOFF PASS 28 checks and under --release
hub-eco-7,lbist_hub,eco,0.0,0,,0,0,,,release-6: route stage ended with 0 violations; ECO 3 cells to SLVT; 1 driver sized; DRT-1231 at u_summary/records[31][6]/SE then a new session routed clean (0 violations)
hub-signoff-8,lbist_hub,signoff,0.0,0,8.3,0,0,3945,31690,release-6 (release 1.0; commit e359726): SIGNOFF PASS 29 checks and under --release; IR 1.88%; worst SS setup path a lockup latch borrowing at 0.0 ps
flat-timing-9,flat,timing,15.5,0,8.3,,,,,release-6: all four mode and corner runs pass; top setup +15.5 ps at wf_w_out_data[1] func SS; top hold +8.3 ps FF
flat-clock-8,flat,clock,,,,,,,,release-6: SS insertion 488.5 ps skew 78.2 ps tap spread 7.6 ps; FF 322.8 61.1 5.1 (PASS)
check-targets-8,flat,targets,,,,,,,,release-6: all 11 targets pass (hub SLVT 0.93%; hub hold area 7.59%)
scan-shift-8,flat,scan,,,,,,,,release-6: slice 4 and hub 8 chains shift through; scan-shift-bad fails its broken chain as it should
handoff-2,both,handoff,,,,,,,,release-6: views written; handoff-check passes at SS in the run and at SS TT FF after it (commit f994eca); handoff-check-bad fails each of its 4 cases
drc-seeds-1,both,drc,,,,,0,,,release-6 GDS: signoff --only drc with seeds 2 3 4 on the hub (212 of 1058 windows each) and 2 3 on the slice (36 of 100 each); all pass; overlap of draws not worked out
silent-irq-trial-1,lbist_hub_silent_irq,final,-52.5,-131.6,,,,,,release 1.1 ECO first trial on release-6's routed hub: direct taps; the tap on request_word[1]'s register slowed its paths into u_summary (status D +23.4 ps); not kept
silent-irq-trial-2,lbist_hub_silent_irq,signoff,0.0,0.0,,,9,,,second trial: tap buffers on nearest copies (status D +28.5 ps); sign-off FAIL: cell and net names clashed in Yosys; 41 nets unannotated; 9 M6 spacing faults at htree_root_net; DRC LVS slack pass
silent-irq-trial-3,lbist_hub_silent_irq,final,-29.1,-29.1,,,,,,third trial: guides on M2-M5; the router still took M6 for the mark net; status D -29.1 ps; not kept
silent-irq-trial-4,lbist_hub_silent_irq,signoff,-5.9,-5.9,,,7,,,fourth trial: drive buffer and H-tree rule spacing raised for the route; equiv rtl frozen gatesim power ir pass; 7 M6 spacing faults at the H-tree root remain; not kept
silent-irq-signoff-1,lbist_hub_silent_irq,signoff,0.0,0.0,8.3,,0,3948.6,31728,fifth trial kept: SIGNOFF PASS 30 checks; status D +27.1 ps; 38 cells added 0 moved 0 removed 138 nets rerouted; IR 1.88%; 116.1 mW
silent-irq-flat-1,flat,timing,7.4,0.0,8.3,,,,,release 1.1 first build: flat timing all four runs pass (top +7.4 ps SS at request_word[1] -> u_summary); flat clock SS 488.1 78.1 7.6 ps and FF 322.5 61.0 5.1 ps (PASS)
silent-irq-scan-1,flat,scan,,,,,,,,release 1.1 first build: 8 hub chains shift; 39140 scan flops; chains 0 and 1 at 4893 and 4894
silent-irq-targets-1,flat,targets,,,,,,,,release 1.1 first build: all 11 targets pass (hub SLVT 0.97%; hub hold area 7.58%); xcheck on the patched RTL passes
slice-signoff-9,lbist_slice,signoff,23.0,0,1.8,0,0,4225,31671,release-7 (release 1.1; commit 9c87b07; one pass from an empty build folder): SIGNOFF PASS 28 checks and under --release; equal to release-6
hub-signoff-9,lbist_hub,signoff,0.0,0,8.3,0,0,3945,31690,release-7: SIGNOFF PASS 29 checks and under --release; equal to release-6; eco.odb same SHA-256
silent-irq-signoff-2,lbist_hub_silent_irq,signoff,0.0,0.0,8.3,,0,3948.6,31728,release-7 (release 1.1; commit 9c87b07): SIGNOFF PASS 30 checks and under --release; cells_added 38 moved 0 removed 0 nets_rerouted 138; IR 1.88%; same layout as silent-irq-1
silent-irq-flat-2,flat,timing,7.4,0.0,8.3,,,,,release-7: ECO'd hub flat timing all four runs pass (top +7.4 ps SS); flat clock SS 488.1 78.1 7.6 ps and FF 322.5 61.0 5.1 ps (PASS); release 1.0 flat runs equal flat-timing-9 and flat-clock-8
silent-irq-scan-2,flat,scan,,,,,,,,release-7: ECO'd hub 8 chains shift; 39140 of 39140 scan flops chained; slice and release 1.0 hub chains also pass
silent-irq-targets-2,flat,targets,,,,,,,,release-7: ECO'd hub all 11 targets pass (hub SLVT 0.97%; hub hold area 7.58%); xcheck on the patched RTL passes; handoff-check passes on both releases at SS TT FF
drc-seeds-2,lbist_hub_silent_irq,drc,,,,,0,,,ECO GDS of silent-irq-1 (same layout as release-7): signoff --only drc seeds 2 and 3 (212 of 1058 windows each) pass; seed 4 stopped unfinished
slice-place-10,lbist_slice,place,7.0,0.0,,0,,3990,28629,1.1 GHz grade: folded RTL at 0.909 ns with the new budgets; committed 1.0 GHz flow; ideal clocks; worst rst_n into u_sequencer; ring_out sender +66.8 ps (R14)
hub-place-10,lbist_hub,place,5.7,0.0,-7.2,0,,3603,27006,1.1 GHz grade: folded RTL; committed flow; 2.0% SLVT; wavefront outputs +10.0 to +19.8 ps only through SLVT on the shared spare; AXI request +93.2 ps; reset stages +72.2 ps
hub-place-11,lbist_hub,place,-183.3,-15082.2,-5.7,0,,3991,28916,port registers moved to their pins with the shared spare register: wf_w_out_ready -> out_valid[3] -183.3 ps; show_spare[2] -> wf_e -146.9 ps (case for R15)
slice-route-10,lbist_slice,route,-14.7,-17.3,5.9,0,0,,,first routed slice at 0.909 ns: ring_in -> u_sequencer/link_group with link_group pins at the east end; grt margin 45 ps
slice-signoff-10,lbist_slice,signoff,39.4,0,4.5,0,0,4231,29444,link_group pins at the west end and grt margin 60 ps: SIGNOFF PASS 28 checks (record then renewed with --record); SLVT 0.3%; hold buffers 3.1% of cell area; port registers within 27.3 ps of the mean (bound 45.4)
hub-place-12,lbist_hub,place,-98.9,-4848.7,-7.8,0,,4082,29945,R15 and R16 in the RTL: AXI and reset paths pass (+119.7 ps request into u_summary); wf_w_out_ready -> out_valid[3] -98.9 ps through the merge logic at the centre
hub-place-13,lbist_hub,place,-106.7,-6605.7,-5.7,0,,4167,30762,out_ready select cell per port (lbist_ready_select) and path cells moved one gate deep: ready path still -106.7 ps through the select's AND-OR left at the centre
hub-place-14,lbist_hub,place,-32.3,-61.1,-6.6,0,,4310,31904,port cells moved three gates deep: wavefront ready and output paths within -1.7 ps; one scan tail in the east band -32.3 ps to scan_out[3]
hub-place-15,lbist_hub,place,-1.7,-1.7,-6.6,0,,,31879,scan tails spread from each slice to the west edge; SLVT 53 cells (0.17%); global route of the stage stopped at extra iteration 16 of 50 with overflow (16681 in a 5-iteration trial, nearly all at x < 40 um)
slice-signoff-11,lbist_slice,signoff,39.4,0,4.5,0,0,4231,29444,rebuild with the committed port-placement options (registers alone; same figures as slice-signoff-10): SIGNOFF PASS 29 checks with record, and under --release; 13.39 mW
hub-place-16,lbist_hub,place,-2.1,-2.3,-6.8,21074,,,31338,port cells kept 8 um clear of the slices: placed -2.1 ps; clock tree -6.6 ps at SS, hold +13.0 ps at FF, port registers within 26.1 ps of the mean; global route overflow 21074 (5-iteration trial) at the west edge beside S0 and S7; not routed
hub-place-17,lbist_hub,place,-47.8,-2021.9,-7.0,0,,,,the RTL and flow of hub-place-16 with no port cell moved: global route trial without overflow (11.1% of resources) against 4599 for hub-place-16 before its clock tree; shows the stacked port cells as the cause
hub-place-18,lbist_hub,place,1.1,0.0,-7.3,8533,,,31219,registers alone for the AXI tile status and mesh ports and wavefront cells one gate deep with every moved cell padded to a density of 0.6: the padded blocks spread the west end's nets over more of the spine (1818 nets across a cut 15 um from the west edge) and overflow doubled (5-iteration trial); idea dropped
hub-place-19,lbist_hub,place,-3.9,-4.7,-3.4,9395,,,31372,hub-place-16's moves (every port three gates deep) with the same padding: overflow 9395 (5-iteration trial); idea dropped
hub-place-20,lbist_hub,place,-98.2,-557.2,-7.1,117,,,30173,wavefront ports two gates deep with hold muxes; west AXI tile status registers and west wavefront inputs left to the placer; mesh registers alone: 460 nets across the west cut (313 unmoved; 865 for hub-place-16) and overflow 117 (5-iteration trial) but wf_w_out_ready -> spare_valid[3] -98.2 ps since two gates stop short of the ready select
hub-place-21,lbist_hub,place,7.4,0.0,-7.1,109,,,30184,as hub-place-20 with the wavefront ports three gates deep (committed): placed +7.4 ps; 47 SLVT (0.16%); overflow 109 in the 5-iteration trial at x 4-10 um y 96-116 um; clock tree +3.2 ps at SS; hold +13.7 ps at FF with 333 input buffers; port registers within 17.0 ps of the mean
hub-route-21,lbist_hub,grt,-725.0,-241701.0,,0,,,,hub-place-21 through its clock tree and global route: converged after about 36 extra iterations with no overflow but by detours (263 nets over 20 um beyond their pins' box); after repair the incremental route sent top-tree net clknet_5_8_0 186 um round u_slice7 and the west flit registers' clock came 360 ps late: -725 ps at SS; stopped
hub-place-22,lbist_hub,grt,-131.7,-31322.3,,0,,,30196,hub-place-21 with moved cells padded to 0.6 of density: placed +2.4 ps; five-iteration trial overflow 62; clock tree put the east flit registers +58.5 ps from the mean and after global route the farthest port register was +152.4 ps (bound 45.5); -131.7 ps after repair; stopped
hub-place-23,lbist_hub,grt,-243.3,-4750.0,,0,,,30218,hub-place-21 with moved cells padded to twice their width: placed +1.0 ps; clock tree +7.7 ps and ports within 22.1 ps; global route converged (17 min) with 129 detoured nets at the west end and the clock trunk htree_trunk_0_net 106 um out of its way; -243.3 ps after repair; the stage's clock detour check failed it
hub-place-24,lbist_hub,grt,-40.7,-40.7,,0,,,30080,as hub-place-23 with the west end's moved cells 20 um inward: global route 8.5 min with 16 detoured nets; -40.7 ps after repair
hub-place-25,lbist_hub,grt,0.0,0.0,,0,,,29894,as hub-place-23 with the moved cells at both spine ends 20 um inward (committed): placed +4.6 ps; clock tree +7.7 ps; hold +13.1 ps with input buffers; global route converged in 5 extra iterations (34 s) with 4 detoured nets and no clock detour; worst slack -56.8 ps before repair and 0.0 ps after (30 ps margin); port registers within 26.8 ps of the mean
slice-signoff-12,lbist_slice,signoff,39.4,0,4.5,0,0,4231,29444,the slice rebuilt from an empty build folder on a new machine: SIGNOFF PASS 29 checks plainly and under --release (same figures as slice-signoff-11); scan shift passes
hub-place-26,lbist_hub,place,-151.5,-4466.2,-7.3,,,,30537,hub repairs with every wavefront input judging its header against the wave after the edge: g_input[2] entry_first to g_input[1] in_ready across the hub; stopped at the clock tree
hub-place-27,lbist_hub,place,-57.0,-57.0,-7.2,,,,30720,the opening header waits one cycle in its input register: one endpoint left, wf_e_in_valid to g_input[2] in_ready
hub-place-28,lbist_hub,cts,-47.3,-87.0,,,,,30820,in_ready selected by push: placed -12.5 ps; after the clock tree -47.3 ps at wf_e_in_valid to g_input[2] entry_valid[1] and ports within 46.1 ps (bound 45.5); stopped
hub-route-29,lbist_hub,route,-53.8,,9.9,0,0,,30710,the input's flags selected by in_valid in a ready select (an earlier form of the committed RTL whose end-shown flags Icarus could not read): placed +1.5 ps (0.49% SLVT); clock tree +7.7 ps with ports within 29.4 ps; global route 0 overflow and -4.7 ps after repair; hold +9.9 ps at FF with 268 input buffers; detailed route 0 violations; ECO hold session completes (136 register pins listed); routed and extracted -77.8 ps at SS before the ECO's 480 SLVT swaps and -53.8 ps after; ECO route of 214 nets not finished when recorded
hub-place-30,lbist_hub,grt,-28.7,-1071.3,13.2,0,,,30925,the committed RTL: placed +0.4 ps (0.30% SLVT); clock tree +7.0 ps with ports within 42.8 ps; hold +13.2 ps at FF after the tree; global route 0 overflow and -28.7 ps after repair; hold stage at global route not finished when recorded
hub-place-31,lbist_hub,route,-41.6,-600.1,9.1,0,0,80586,32294,the opening after a reset alone; wires estimated at 1.2x C and 1.1x R and layers by resistance in every global route: placed +1.8 ps (0.96% SLVT); clock tree -13.9 ps with ports within 44.0 ps; global route 26 min with 0 overflow and -1.5 ps after repair; hold stage +9.1 ps at FF and -1.2 ps at SS after its route; detailed route 0 violations in 2 h 32 min; routed and extracted -41.6 ps at SS; ECO swaps to -37.2 ps and its route of 100 nets stopped for time; final from the route
hub-signoff-31,lbist_hub,signoff,-41.6,-598,-5.3,0,0,80586,,final from the route of hub-place-31: SIGNOFF FAIL (26 pass) on slack (setup SS 57 endpoints; hold FF 15 endpoints) electrical (scan_out[0..3] without port buffer) levels (slice release run older than the hub RTL) and record (release 1.x figures); IR 2.01%; DRC and LVS pass
flat-timing-31,flat,signoff,-41.6,,-3.4,,,,,hub-place-31 with slice-signoff-12: func SS and FF and shift FF fail (top setup; top hold and slice boundary hold -0.4 to -1.2 ps; shift top hold -1.2 ps); func TT and shift SS and TT pass
flat-clock-31,flat,signoff,,,,,,,,insertion 484.9 ps SS and 314.7 ps FF; skew 88.2 and 64.7 ps; tap spread 12.6 and 9.5 ps; pass
scan-shift-31,lbist_hub,signoff,,,,,,,,hub final of hub-place-31: every chain shifts; pass
check-targets-31,flat,signoff,,,,,,,,hub SLVT 3.84% and flat 0.74%; hold buffers hub 3.45% and flat 3.19% of cell area; outline 2:1; channels 10.0 um; pin sides; pass
slice-release-31,lbist_slice,signoff,39.4,0,4.5,0,0,4231,29444,the slice of slice-signoff-12 under --release again after the hub's RTL change so that the hub's levels check can read it: SIGNOFF PASS 29 checks
hub-place-35,lbist_hub,eco,-37.4,-251.0,9.1,0,0,,,the flow of 70628e5 from an empty build: every stage as hub-place-31 (placed +1.8 ps; global route 0 overflow and -1.5 ps; hold stage +9.1 ps at FF); detailed route 0 violations after 14 passes in 1 h 10 min on 10 threads; ECO 104 SLVT swaps to -37.2 ps and 50 hold buffers; its route of 100 nets 0 violations in 57 min on 8 threads; final -37.4 ps TNS -251.0 ps at SS by the flow; make signoff's ECO session was killed for memory beside a router check since removed and the final was made from eco.odb as it stood
hub-routing-35,lbist_hub,signoff,,,,,1,,,signoff --only routing on hub-place-35's final: 4 of 5 items pass; one M6 spacing marker between htree_trunk_1_net and net11278 at 223.832 124.224 um (an ECO net's M6 jog 0.064 um from the 0.096 um trunk where the LEF wants 0.072 um) as in make signoff on 70628e5
slice-signoff-35,lbist_slice,signoff,39.4,0,4.5,0,0,4231,29444,the slice of this session's build: SIGNOFF FAIL on the lock alone (hub bench file changed); 28 checks pass with slice-signoff-12's figures
bench-march-reset-35,lbist_hub,bench,,,,,,,,test=march ends with rst_n after a failing test: bench 15 of 15 on main and fails with lbist_march line 278's reset of fail_address removed (reads 0x7); coverage lines 100% and branches 99.3%; mutants 29 of 30 and 17 of 20
hub-eco-guides-35,lbist_hub,eco,-37.4,-250.8,,0,0,80589,,by hand on hub-place-35's edited database with the steps that eco.tcl now takes: 159 guides of 25 ECO nets moved from M6 and M7 to M4 and M5; ECO route 0 violations after 6 passes; final -37.4 ps TNS -250.8 ps at SS by the flow
hub-routing-guides-35,lbist_hub,signoff,,,,,0,,,signoff --only routing on hub-eco-guides-35's final: no marker (every rule item passes; the check reads FAIL only because the open items still listed the marker then)
hub-eco-35,lbist_hub,eco,-37.4,-250.8,,0,0,80589,,make hub-final with the committed ECO on hub-place-35's routed hub: the same 159 guides of 25 nets moved; ECO route 0 violations after the same 6 passes as by hand; final -37.4 ps TNS -250.8 ps at SS
hub-routing-eco-35,lbist_hub,signoff,,,,,0,,,signoff --only routing on hub-eco-35's final: PASS 5 of 5 items
march-reset-36,lbist_hub,bench,,,,,,,,project March reset test on main (ebad2bc): a failing March test then rst_n alone; every March and interrupt register at its reset value; a second failing test: MARCH RESET PASS
march-reset-fault-36,lbist_hub,bench,,,,,,,,the same test on an RTL copy without the reset of fail_address (lbist_march.sv line 278): MARCH RESET FAIL with MARCH_FAIL_ADDR 0xb after rst_n; the fault step passes
ci-36,flat,ci,,,,,,,,.ci/run on a clean clone of ebad2bc with an empty HOME: 18 of 18 steps pass in 18.3 min (lock N/A away from the lock's folder; signoff --only lock on main passes at both levels)
