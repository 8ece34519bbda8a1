name,figure,value
pcc_slice,bench_cycles,72791
pcc_slice,bench_search_cycles,1208
pcc_slice,cell_area_um2,12471
pcc_slice,core_area_um2,32206.6
pcc_slice,die_area_um2,32481.9
pcc_slice,excepted_endpoints,0
pcc_slice,exceptions,2
pcc_slice,hold_slack_ns,0.003411
pcc_slice,period_ns,0.941176
pcc_slice,power_mw,95.3042
pcc_slice,setup_slack_ns,0.024368
pcc_slice,synth_cells,72683
pcc_slice,timed_endpoints,61278
pcc_slice,wire_length_um,539557
pcc_slice_eco2,bench_cycles,72791
pcc_slice_eco2,bench_search_cycles,1208
pcc_slice_eco2,cell_area_um2,12284.7
pcc_slice_eco2,core_area_um2,32206.6
pcc_slice_eco2,die_area_um2,32481.9
pcc_slice_eco2,excepted_endpoints,0
pcc_slice_eco2,exceptions,2
pcc_slice_eco2,hold_slack_ns,0.001921
pcc_slice_eco2,period_ns,0.941176
pcc_slice_eco2,power_mw,95.2789
pcc_slice_eco2,setup_slack_ns,0.003053
pcc_slice_eco2,synth_cells,72716
pcc_slice_eco2,timed_endpoints,61316
pcc_slice_eco2,wire_length_um,531336
pcc_top,bench_cycles,72791
pcc_top,bench_search_cycles,1208
pcc_top,cell_area_um2,4741.11
pcc_top,core_area_um2,315896
pcc_top,die_area_um2,318329
pcc_top,excepted_endpoints,8
pcc_top,exceptions,3
pcc_top,hold_slack_ns,0.001868
pcc_top,period_ns,0.941176
pcc_top,power_mw,774.246
pcc_top,setup_slack_ns,0.001985
pcc_top,synth_cells,18495
pcc_top,timed_endpoints,29010
pcc_top,wire_length_um,838849
