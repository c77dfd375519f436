name,figure,value
vrs_slice,bench_beats_per_cycle,0.992
vrs_slice,bench_beats_per_cycle_bilinear,0.985
vrs_slice,bench_cycles,11275
vrs_slice,bench_pixels_per_lane_cycle,0.943
vrs_slice,bench_return_to_write_cycles,18
vrs_slice,cell_area_um2,4059.12
vrs_slice,core_area_um2,15333.6
vrs_slice,die_area_um2,15603.4
vrs_slice,excepted_endpoints,0
vrs_slice,exceptions,4
vrs_slice,hold_slack_ns,0.007829
vrs_slice,period_ns,1
vrs_slice,power_mw,58.3867
vrs_slice,setup_slack_ns,0.016019
vrs_slice,synth_cells,21825
vrs_slice,timed_endpoints,20556
vrs_slice,wire_length_um,169759
