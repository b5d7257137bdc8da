name,figure,value
fxagg_slice,bench_fill_visible_latency,4
fxagg_slice,bench_first_book_latency,28
fxagg_slice,bench_steady_from_ns,168508
fxagg_slice,bench_steady_to_ns,169791
fxagg_slice,bench_update_interval,132
fxagg_slice,cell_area_um2,13718
fxagg_slice,core_area_um2,40811.9
fxagg_slice,die_area_um2,41689.5
fxagg_slice,excepted_endpoints,0
fxagg_slice,exceptions,2
fxagg_slice,hold_slack_ns,0.008065
fxagg_slice,period_ns,0.833
fxagg_slice,power_mw,108.732
fxagg_slice,setup_slack_ns,0.018333
fxagg_slice,synth_cells,78983
fxagg_slice,timed_endpoints,86685
fxagg_slice,wire_length_um,1.06612e+06
