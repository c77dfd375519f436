name,figure,value
vrs_slice,bench_beats_per_cycle,1
vrs_slice,bench_beats_per_cycle_bilinear,0.996
vrs_slice,bench_cycles,10755
vrs_slice,bench_pixels_per_lane_cycle,1
vrs_slice,bench_return_to_write_cycles,17
vrs_slice,bench_write_cycles_behind_first_beat,17
vrs_slice,cell_area_um2,4059.12
vrs_slice,core_area_um2,15333.6
vrs_slice,die_area_um2,15603.4
vrs_slice,excepted_endpoints,0
vrs_slice,exceptions,4
vrs_slice,hold_slack_ns,0.007829
vrs_slice,period_ns,1
vrs_slice,power_mw,58.5546
vrs_slice,setup_slack_ns,0.016019
vrs_slice,synth_cells,21825
vrs_slice,timed_endpoints,20556
vrs_slice,wire_length_um,169759
vrs_top,bench_beats_per_cycle,1
vrs_top,bench_beats_per_cycle_1x4,1
vrs_top,bench_beats_per_cycle_1x4_bilinear,0.928
vrs_top,bench_beats_per_cycle_2x2,1
vrs_top,bench_beats_per_cycle_2x2_bilinear,0.945
vrs_top,bench_beats_per_cycle_4x1,1
vrs_top,bench_beats_per_cycle_4x1_bilinear,0.493
vrs_top,bench_beats_per_cycle_bilinear,0.996
vrs_top,bench_cycles,10760
vrs_top,bench_pixels_per_lane_cycle,1
vrs_top,bench_return_to_write_cycles,17
vrs_top,bench_write_cycles_behind_first_beat,17
vrs_top,cell_area_um2,8699.52
vrs_top,core_area_um2,127844
vrs_top,die_area_um2,128801
vrs_top,excepted_endpoints,862
vrs_top,exceptions,16
vrs_top,hold_slack_ns,0.012446
vrs_top,max_delays_ns,11
vrs_top,period_ns,1
vrs_top,power_mw,284.761
vrs_top,setup_slack_ns,0.014822
vrs_top,synth_cells,41218
vrs_top,timed_endpoints,49429
vrs_top,wire_length_um,701898
vrs_top_eco1,bench_beats_per_cycle,1
vrs_top_eco1,bench_beats_per_cycle_1x4,1
vrs_top_eco1,bench_beats_per_cycle_1x4_bilinear,0.928
vrs_top_eco1,bench_beats_per_cycle_2x2,1
vrs_top_eco1,bench_beats_per_cycle_2x2_bilinear,0.945
vrs_top_eco1,bench_beats_per_cycle_4x1,1
vrs_top_eco1,bench_beats_per_cycle_4x1_bilinear,0.493
vrs_top_eco1,bench_beats_per_cycle_bilinear,0.996
vrs_top_eco1,bench_cycles,10760
vrs_top_eco1,bench_pixels_per_lane_cycle,1
vrs_top_eco1,bench_return_to_write_cycles,17
vrs_top_eco1,bench_write_cycles_behind_first_beat,17
vrs_top_eco1,cell_area_um2,8536.24
vrs_top_eco1,core_area_um2,127844
vrs_top_eco1,die_area_um2,128801
vrs_top_eco1,excepted_endpoints,844
vrs_top_eco1,exceptions,16
vrs_top_eco1,hold_slack_ns,0.01268
vrs_top_eco1,max_delays_ns,11
vrs_top_eco1,period_ns,1
vrs_top_eco1,power_mw,284.366
vrs_top_eco1,setup_slack_ns,0.015426
vrs_top_eco1,synth_cells,39716
vrs_top_eco1,timed_endpoints,49388
vrs_top_eco1,wire_length_um,685643
