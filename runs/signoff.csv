name,figure,value
tce_slice,bench_pixel_pass_cycles,16.44
tce_slice,cell_area_um2,3865.95
tce_slice,core_area_um2,10334.7
tce_slice,die_area_um2,10779.4
tce_slice,excepted_endpoints,0
tce_slice,exceptions,4
tce_slice,hold_slack_ns,0.003565
tce_slice,period_ns,0.943
tce_slice,power_mw,87.57
tce_slice,setup_slack_ns,0.007128
tce_slice,synth_cells,21668
tce_slice,timed_endpoints,15668
tce_slice,wire_length_um,201489
tce_slice_final,bench_pixel_pass_cycles,16.44
tce_slice_final,cell_area_um2,4100.7
tce_slice_final,core_area_um2,10334.7
tce_slice_final,die_area_um2,10779.4
tce_slice_final,excepted_endpoints,0
tce_slice_final,exceptions,4
tce_slice_final,hold_slack_ns,0.007955
tce_slice_final,period_ns,0.943
tce_slice_final,power_mw,88.295
tce_slice_final,setup_slack_ns,0.006146
tce_slice_final,synth_cells,22581
tce_slice_final,timed_endpoints,16292
tce_slice_final,wire_length_um,222750
tce_top,bench_pixel_pass_cycles,16.44
tce_top,cell_area_um2,4856.42
tce_top,core_area_um2,70195.7
tce_top,die_area_um2,71383.7
tce_top,excepted_endpoints,1416
tce_top,exceptions,34
tce_top,hold_slack_ns,0.01485
tce_top,max_delays_ns,2.829
tce_top,period_ns,0.943
tce_top,power_mw,399.488
tce_top,setup_slack_ns,0.028475
tce_top,synth_cells,21955
tce_top,timed_endpoints,27608
tce_top,wire_length_um,337107
tce_top_final,bench_pixel_pass_cycles,16.44
tce_top_final,cell_area_um2,4856.42
tce_top_final,core_area_um2,70195.7
tce_top_final,die_area_um2,71383.7
tce_top_final,excepted_endpoints,1416
tce_top_final,exceptions,34
tce_top_final,hold_slack_ns,0.01485
tce_top_final,max_delays_ns,2.829
tce_top_final,period_ns,0.943
tce_top_final,power_mw,402.422
tce_top_final,setup_slack_ns,0.028475
tce_top_final,synth_cells,21955
tce_top_final,timed_endpoints,27824
tce_top_final,wire_length_um,337107
