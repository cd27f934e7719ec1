run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit_note
slice-window-8,lbist_slice,synth,,,,,,4708,38012,SKEW_WINDOW 8 trial synthesis
slice-window-12,lbist_slice,synth,,,,,,5677,45705,SKEW_WINDOW 12 trial synthesis
slice-place-growth,lbist_slice,place,66.3,0,4.7,,,5804,37476,core sized with a 10% growth allowance: 112.32 um die at 48%
slice-place-52,lbist_slice,place,60.6,0,4.2,0,,5797,37474,core sized from the scan netlist at 52%: 108.00 um die
slice-place-no-routability,lbist_slice,place,63.2,0,4.1,0,,5802,37494,routability-driven placement off for comparison; not kept
