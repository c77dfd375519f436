name,figure,value
vrs_slice,cell_area_um2,3990.79
vrs_slice,core_area_um2,15101.2
vrs_slice,die_area_um2,15368.8
vrs_slice,excepted_endpoints,0
vrs_slice,exceptions,4
vrs_slice,hold_slack_ns,0.005797
vrs_slice,period_ns,1
vrs_slice,setup_slack_ns,0.026289
vrs_slice,synth_cells,20152
vrs_slice,timed_endpoints,23974
vrs_slice,wire_length_um,156911
