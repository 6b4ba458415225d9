name,figure,value
wryneck_im2c,bench_cycles_per_sample,2
wryneck_im2c,bench_idle_end_ns,76244.6
wryneck_im2c,bench_idle_start_ns,11144.1
wryneck_im2c,bench_latency_cycles,7
wryneck_im2c,bench_update_cycles,17742
wryneck_im2c,bench_workload_end_ns,399854
wryneck_im2c,bench_workload_start_ns,4384.14
wryneck_im2c,cell_area_um2,578683
wryneck_im2c,core_area_um2,4.53864e+06
wryneck_im2c,die_area_um2,4.62881e+06
wryneck_im2c,excepted_endpoints,3654
wryneck_im2c,exceptions,18
wryneck_im2c,hold_slack_ns,0.03468
wryneck_im2c,max_delays_ns,50.851
wryneck_im2c,period_ns,10.851
wryneck_im2c,power_mw,137.61
wryneck_im2c,setup_slack_ns,0.894604
wryneck_im2c,synth_cells,40748
wryneck_im2c,timed_endpoints,37462
wryneck_im2c,wire_length_um,2.60774e+06
wryneck_im2c-eco,bench_cycles_per_sample,2
wryneck_im2c-eco,bench_idle_end_ns,76244.6
wryneck_im2c-eco,bench_idle_start_ns,11144.1
wryneck_im2c-eco,bench_latency_cycles,7
wryneck_im2c-eco,bench_update_cycles,17742
wryneck_im2c-eco,bench_workload_end_ns,399854
wryneck_im2c-eco,bench_workload_start_ns,4384.14
wryneck_im2c-eco,cell_area_um2,575363
wryneck_im2c-eco,core_area_um2,4.53864e+06
wryneck_im2c-eco,die_area_um2,4.62881e+06
wryneck_im2c-eco,excepted_endpoints,3690
wryneck_im2c-eco,exceptions,18
wryneck_im2c-eco,hold_slack_ns,0.060221
wryneck_im2c-eco,max_delays_ns,50.851
wryneck_im2c-eco,period_ns,10.851
wryneck_im2c-eco,power_mw,132.06
wryneck_im2c-eco,setup_slack_ns,0.978679
wryneck_im2c-eco,synth_cells,40307
wryneck_im2c-eco,timed_endpoints,37432
wryneck_im2c-eco,wire_length_um,2.62261e+06
