name,figure,value
dmu_slice,bench_commit_to_unpack_cycles,32
dmu_slice,bench_fill_tile_cycles,18.17
dmu_slice,bench_peak_end_ns,1646
dmu_slice,bench_peak_start_ns,1519
dmu_slice,bench_tile_cycles,16
dmu_slice,bench_xpose_tile_cycles,32
dmu_slice,cell_area_um2,9149.47
dmu_slice,core_area_um2,22790.1
dmu_slice,die_area_um2,23450.7
dmu_slice,excepted_endpoints,8
dmu_slice,exceptions,13
dmu_slice,hold_slack_ns,0.01274
dmu_slice,period_ns,1
dmu_slice,power_mw,49.379
dmu_slice,setup_slack_ns,0.067381
dmu_slice,synth_cells,44688
dmu_slice,timed_endpoints,130116
dmu_slice,wire_length_um,331982
