name,figure,value
rsd-base,bench_cycles,23429
rsd-base,bench_first_byte_latency_cycles,455
rsd-base,bench_idle_begin_ns,86344.3
rsd-base,bench_idle_end_ns,129013
rsd-base,bench_input_bytes_per_cycle,4
rsd-base,cell_area_um2,847552
rsd-base,core_area_um2,6.20085e+06
rsd-base,die_area_um2,6.30799e+06
rsd-base,excepted_endpoints,1310
rsd-base,exceptions,14
rsd-base,hold_slack_ns,0.051008
rsd-base,max_delays_ns,13.333
rsd-base,period_ns,13.333
rsd-base,power_mw,150.086
rsd-base,setup_slack_ns,0.089583
rsd-base,synth_cells,49788
rsd-base,timed_endpoints,54467
rsd-base,wire_length_um,5.46003e+06
rsd-eco,bench_cycles,23428
rsd-eco,bench_first_byte_latency_cycles,455
rsd-eco,bench_idle_begin_ns,86344.3
rsd-eco,bench_idle_end_ns,129013
rsd-eco,bench_input_bytes_per_cycle,4
rsd-eco,cell_area_um2,850078
rsd-eco,core_area_um2,6.20085e+06
rsd-eco,die_area_um2,6.30799e+06
rsd-eco,eco_cells_changed,183
rsd-eco,excepted_endpoints,1310
rsd-eco,exceptions,14
rsd-eco,hold_slack_ns,0.051008
rsd-eco,max_delays_ns,13.333
rsd-eco,period_ns,13.333
rsd-eco,power_mw,149.962
rsd-eco,setup_slack_ns,0.072631
rsd-eco,synth_cells,49911
rsd-eco,timed_endpoints,54567
rsd-eco,wire_length_um,5.49407e+06
