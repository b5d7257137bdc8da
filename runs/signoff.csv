name,figure,value
fxagg,bench_fill_visible_latency,5
fxagg,bench_first_book_latency,31
fxagg,bench_steady_from_ns,196138
fxagg,bench_steady_to_ns,197007
fxagg,bench_update_interval,131
fxagg,cell_area_um2,12098.6
fxagg,core_area_um2,425465
fxagg,die_area_um2,428481
fxagg,excepted_endpoints,644
fxagg,exceptions,9
fxagg,hold_slack_ns,-0.015123
fxagg,max_delays_ns,10.833
fxagg,period_ns,0.833
fxagg,power_mw,885.416
fxagg,setup_slack_ns,-0.075448
fxagg,synth_cells,43747
fxagg,timed_endpoints,108432
fxagg,wire_length_um,1.52613e+06
fxagg_slice,bench_fill_visible_latency,5
fxagg_slice,bench_first_book_latency,31
fxagg_slice,bench_steady_from_ns,196168
fxagg_slice,bench_steady_to_ns,197038
fxagg_slice,bench_update_interval,131
fxagg_slice,cell_area_um2,13704.4
fxagg_slice,core_area_um2,40811.9
fxagg_slice,die_area_um2,41689.5
fxagg_slice,excepted_endpoints,0
fxagg_slice,exceptions,2
fxagg_slice,hold_slack_ns,0.009689
fxagg_slice,period_ns,0.833
fxagg_slice,power_mw,108.618
fxagg_slice,setup_slack_ns,0.023975
fxagg_slice,synth_cells,78983
fxagg_slice,timed_endpoints,86685
fxagg_slice,wire_length_um,1.11288e+06
