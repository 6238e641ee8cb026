name,figure,value
dmu,bench_commit_to_unpack_cycles,32
dmu,bench_fill_tile_cycles,19.25
dmu,bench_peak_end_ns,1696
dmu,bench_peak_start_ns,1569
dmu,bench_tile_cycles,16
dmu,bench_xpose_beside_pack_tile_cycles,32
dmu,bench_xpose_pack_tile_cycles,16
dmu,bench_xpose_tile_cycles,32
dmu,cell_area_um2,15461.4
dmu,core_area_um2,225014
dmu,die_area_um2,225339
dmu,excepted_endpoints,11084
dmu,exceptions,26
dmu,hold_slack_ns,0.010153
dmu,max_delays_ns,56
dmu,period_ns,1
dmu,power_mw,491.178
dmu,setup_slack_ns,0.037143
dmu,synth_cells,47420
dmu,timed_endpoints,207073
dmu,wire_length_um,1.9121e+06
dmu_slice,bench_commit_to_unpack_cycles,32
dmu_slice,bench_fill_tile_cycles,19.25
dmu_slice,bench_peak_end_ns,1696
dmu_slice,bench_peak_start_ns,1569
dmu_slice,bench_tile_cycles,16
dmu_slice,bench_xpose_beside_pack_tile_cycles,32
dmu_slice,bench_xpose_pack_tile_cycles,16
dmu_slice,bench_xpose_tile_cycles,32
dmu_slice,cell_area_um2,9906.37
dmu_slice,core_area_um2,22790.1
dmu_slice,die_area_um2,23450.7
dmu_slice,excepted_endpoints,8
dmu_slice,exceptions,13
dmu_slice,hold_slack_ns,0.011422
dmu_slice,period_ns,1
dmu_slice,power_mw,52.592
dmu_slice,setup_slack_ns,0.043856
dmu_slice,synth_cells,51199
dmu_slice,timed_endpoints,138801
dmu_slice,wire_length_um,368714
