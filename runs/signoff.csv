name,figure,value
tdec-base,bench_halfiter_cycles,543
tdec-base,bench_idle_from_ns,396293
tdec-base,bench_idle_to_ns,421288
tdec-base,bench_steady_from_ns,123331
tdec-base,bench_steady_to_ns,392931
tdec-base,bench_throughput_mbps,77.15
tdec-base,cell_area_um2,977011
tdec-base,core_area_um2,4.66097e+06
tdec-base,die_area_um2,4.70518e+06
tdec-base,excepted_endpoints,178
tdec-base,exceptions,12
tdec-base,hold_slack_ns,-0.842158
tdec-base,max_delays_ns,12.5
tdec-base,period_ns,12.5
tdec-base,power_mw,177.581
tdec-base,setup_slack_ns,-1.2208
tdec-base,synth_cells,113440
tdec-base,timed_endpoints,59276
tdec-base,wire_length_um,5.23176e+06
tdec-eco,bench_halfiter_cycles,543
tdec-eco,bench_idle_from_ns,396293
tdec-eco,bench_idle_to_ns,421288
tdec-eco,bench_steady_from_ns,123331
tdec-eco,bench_steady_to_ns,392931
tdec-eco,bench_throughput_mbps,77.15
tdec-eco,cell_area_um2,982287
tdec-eco,changed_cells_pct,3.55387
tdec-eco,core_area_um2,4.66097e+06
tdec-eco,die_area_um2,4.70518e+06
tdec-eco,excepted_endpoints,178
tdec-eco,exceptions,12
tdec-eco,hold_slack_ns,-0.996284
tdec-eco,max_delays_ns,12.5
tdec-eco,period_ns,12.5
tdec-eco,power_mw,181.722
tdec-eco,setup_slack_ns,-17.6026
tdec-eco,synth_cells,113440
tdec-eco,timed_endpoints,59276
tdec-eco,wire_length_um,5.42e+06
