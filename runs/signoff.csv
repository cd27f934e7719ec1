name,figure,value
lbist_hub,bench_slice_events_per_kcycle,2000
lbist_hub,bench_wavefront_hop_cycles,4
lbist_hub,cell_area_um2,3933.73
lbist_hub,core_area_um2,102876
lbist_hub,die_area_um2,104351
lbist_hub,die_aspect,2
lbist_hub,excepted_endpoints,0
lbist_hub,exceptions,4
lbist_hub,hold_slack_ns,0.010178
lbist_hub,period_ns,1
lbist_hub,power_mw,116.123
lbist_hub,setup_slack_ns,0
lbist_hub,synth_cells,22482
lbist_hub,timed_endpoints,22414
lbist_hub,wire_length_um,402223
lbist_hub_silent_irq,bench_slice_events_per_kcycle,2000
lbist_hub_silent_irq,bench_wavefront_hop_cycles,4
lbist_hub_silent_irq,cell_area_um2,3948.58
lbist_hub_silent_irq,core_area_um2,102876
lbist_hub_silent_irq,die_area_um2,104351
lbist_hub_silent_irq,die_aspect,2
lbist_hub_silent_irq,excepted_endpoints,0
lbist_hub_silent_irq,exceptions,4
lbist_hub_silent_irq,hold_slack_ns,0.008332
lbist_hub_silent_irq,period_ns,1
lbist_hub_silent_irq,power_mw,116.109
lbist_hub_silent_irq,setup_slack_ns,0
lbist_hub_silent_irq,synth_cells,22665
lbist_hub_silent_irq,timed_endpoints,22422
lbist_hub_silent_irq,wire_length_um,403703
lbist_slice,bench_slice_events_per_kcycle,2000
lbist_slice,bench_wavefront_hop_cycles,4
lbist_slice,cell_area_um2,4230.69
lbist_slice,core_area_um2,9032.6
lbist_slice,die_area_um2,9447.84
lbist_slice,excepted_endpoints,0
lbist_slice,exceptions,4
lbist_slice,hold_slack_ns,0.00445
lbist_slice,period_ns,0.909
lbist_slice,power_mw,13.3929
lbist_slice,setup_slack_ns,0.039352
lbist_slice,synth_cells,29444
lbist_slice,timed_endpoints,18562
lbist_slice,wire_length_um,208280
