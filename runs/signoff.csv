name,figure,value
vf_slice,bench_ops_per_cycle,2.6401
vf_slice,bench_uncontended_latency_cycles,9
vf_slice,cell_area_um2,4379.23
vf_slice,core_area_um2,12111.6
vf_slice,die_area_um2,12148.9
vf_slice,excepted_endpoints,332
vf_slice,exceptions,20
vf_slice,hold_slack_ns,0.009017
vf_slice,max_delays_ns,1
vf_slice,period_ns,1.111
vf_slice,power_mw,30.6285
vf_slice,setup_slack_ns,0.062343
vf_slice,synth_cells,20748
vf_slice,timed_endpoints,26340
vf_slice,wire_length_um,161718
vf_slice_eco,bench_ops_per_cycle,2.6228
vf_slice_eco,bench_ops_per_cycle_at_cap,2.6212
vf_slice_eco,bench_uncontended_latency_at_cap_cycles,9
vf_slice_eco,bench_uncontended_latency_cycles,9
vf_slice_eco,cell_area_um2,4875.07
vf_slice_eco,core_area_um2,12111.6
vf_slice_eco,die_area_um2,12148.9
vf_slice_eco,excepted_endpoints,360
vf_slice_eco,exceptions,20
vf_slice_eco,hold_slack_ns,0.004742
vf_slice_eco,max_delays_ns,1
vf_slice_eco,period_ns,1.111
vf_slice_eco,power_mw,32.0517
vf_slice_eco,setup_slack_ns,0.004087
vf_slice_eco,synth_cells,23440
vf_slice_eco,timed_endpoints,27552
vf_slice_eco,wire_length_um,242508
vf_top,bench_ops_per_cycle,2.6401
vf_top,bench_uncontended_latency_cycles,9
vf_top,cell_area_um2,3491.63
vf_top,core_area_um2,60443.5
vf_top,die_area_um2,60443.5
vf_top,excepted_endpoints,320
vf_top,exceptions,21
vf_top,hold_slack_ns,0.007527
vf_top,max_delays_ns,1
vf_top,period_ns,1.111
vf_top,power_mw,130.775
vf_top,setup_slack_ns,0.029608
vf_top,synth_cells,15382
vf_top,timed_endpoints,18526
vf_top,wire_length_um,203264
vf_top_eco,bench_ops_per_cycle,2.6228
vf_top_eco,bench_ops_per_cycle_at_cap,2.6212
vf_top_eco,bench_uncontended_latency_at_cap_cycles,9
vf_top_eco,bench_uncontended_latency_cycles,9
vf_top_eco,cell_area_um2,3491.63
vf_top_eco,core_area_um2,60345.9
vf_top_eco,die_area_um2,60443.5
vf_top_eco,excepted_endpoints,320
vf_top_eco,exceptions,21
vf_top_eco,hold_slack_ns,0.007527
vf_top_eco,max_delays_ns,1
vf_top_eco,period_ns,1.111
vf_top_eco,power_mw,136.395
vf_top_eco,setup_slack_ns,0.029621
vf_top_eco,synth_cells,15382
vf_top_eco,timed_endpoints,18526
vf_top_eco,wire_length_um,203264
