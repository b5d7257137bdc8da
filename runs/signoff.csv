name,figure,value
fxagg_slice,bench_fill_visible_latency,5
fxagg_slice,bench_first_book_latency,31
fxagg_slice,bench_steady_from_ns,196138
fxagg_slice,bench_steady_to_ns,197007
fxagg_slice,bench_update_interval,131
fxagg_slice,cell_area_um2,13651.2
fxagg_slice,core_area_um2,40811.9
fxagg_slice,die_area_um2,41689.5
fxagg_slice,excepted_endpoints,0
fxagg_slice,exceptions,2
fxagg_slice,hold_slack_ns,0.008013
fxagg_slice,period_ns,0.833
fxagg_slice,power_mw,108.346
fxagg_slice,setup_slack_ns,0.012626
fxagg_slice,synth_cells,78983
fxagg_slice,timed_endpoints,86685
fxagg_slice,wire_length_um,1.06201e+06
