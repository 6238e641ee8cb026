name,figure,value
dmu,bench_commit_to_unpack_cycles,27
dmu,bench_fill_tile_cycles,19.25
dmu,bench_peak_end_ns,1696
dmu,bench_peak_start_ns,1569
dmu,bench_tile_cycles,16
dmu,bench_xpose_beside_pack_tile_cycles,32
dmu,bench_xpose_pack_tile_cycles,16
dmu,bench_xpose_tile_cycles,32
dmu,cell_area_um2,15385.2
dmu,core_area_um2,238830
dmu,die_area_um2,239164
dmu,excepted_endpoints,11012
dmu,exceptions,26
dmu,hold_slack_ns,0.009274
dmu,max_delays_ns,56
dmu,period_ns,1
dmu,power_mw,491.179
dmu,setup_slack_ns,0.002942
dmu,synth_cells,47578
dmu,timed_endpoints,206875
dmu,wire_length_um,1.9855e+06
dmu_slice,bench_commit_to_unpack_cycles,27
dmu_slice,bench_fill_tile_cycles,19.25
dmu_slice,bench_peak_end_ns,1696
dmu_slice,bench_peak_start_ns,1569
dmu_slice,bench_tile_cycles,16
dmu_slice,bench_xpose_beside_pack_tile_cycles,32
dmu_slice,bench_xpose_pack_tile_cycles,16
dmu_slice,bench_xpose_tile_cycles,32
dmu_slice,cell_area_um2,10118.5
dmu_slice,core_area_um2,24262.3
dmu_slice,die_area_um2,24943.9
dmu_slice,excepted_endpoints,8
dmu_slice,exceptions,13
dmu_slice,hold_slack_ns,0.014074
dmu_slice,period_ns,1
dmu_slice,power_mw,52.521
dmu_slice,setup_slack_ns,0.042488
dmu_slice,synth_cells,53352
dmu_slice,timed_endpoints,138135
dmu_slice,wire_length_um,391495
