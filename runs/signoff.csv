name,figure,value
vrs_slice,cell_area_um2,3805.39
vrs_slice,core_area_um2,14694.1
vrs_slice,die_area_um2,14958.1
vrs_slice,excepted_endpoints,0
vrs_slice,exceptions,4
vrs_slice,hold_slack_ns,0.008579
vrs_slice,period_ns,1
vrs_slice,setup_slack_ns,0.008362
vrs_slice,synth_cells,19474
vrs_slice,timed_endpoints,21298
vrs_slice,wire_length_um,154917
