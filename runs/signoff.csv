name,figure,value
lapwing,bench_busy_from_ns,6.3594e+06
lapwing,bench_busy_to_ns,1.13842e+07
lapwing,bench_contexts,12
lapwing,bench_cycles,1.52922e+06
lapwing,bench_fft1024_cycles,5180
lapwing,bench_fft_busy_pct,56
lapwing,bench_packets_in_flight,12
lapwing,bench_sample_overruns,0
lapwing,cell_area_um2,1.17543e+06
lapwing,core_area_um2,3.41588e+06
lapwing,die_area_um2,6.6049e+06
lapwing,excepted_endpoints,1038
lapwing,exceptions,19
lapwing,hold_slack_ns,0.04133
lapwing,max_delays_ns,8.474
lapwing,packets_short_of_contexts,0
lapwing,period_ns,8.474
lapwing,power_mw,45.0538
lapwing,setup_slack_ns,0.900992
lapwing,synth_cells,52854
lapwing,timed_endpoints,59919
lapwing,wire_length_um,4.44292e+06
lapwing16,bench_busy_from_ns,1.07624e+07
lapwing16,bench_busy_to_ns,1.44306e+07
lapwing16,bench_contexts,16
lapwing16,bench_cycles,1.94619e+06
lapwing16,bench_fft1024_cycles,5180
lapwing16,bench_fft_busy_pct,60
lapwing16,bench_packets_in_flight,16
lapwing16,bench_sample_overruns,0
lapwing16,cell_area_um2,1.28809e+06
lapwing16,core_area_um2,3.52948e+06
lapwing16,die_area_um2,6.76e+06
lapwing16,excepted_endpoints,1074
lapwing16,exceptions,19
lapwing16,hold_slack_ns,0.036955
lapwing16,max_delays_ns,8.474
lapwing16,packets_short_of_contexts,0
lapwing16,period_ns,8.474
lapwing16,power_mw,47.8206
lapwing16,setup_slack_ns,1.52954
lapwing16,synth_cells,56327
lapwing16,timed_endpoints,66553
lapwing16,wire_length_um,4.94975e+06
lapwing16_133,bench_busy_from_ns,1.07048e+07
lapwing16_133,bench_busy_to_ns,1.44252e+07
lapwing16_133,bench_contexts,16
lapwing16_133,bench_cycles,2.19893e+06
lapwing16_133,bench_fft1024_cycles,5180
lapwing16_133,bench_fft_busy_pct,53
lapwing16_133,bench_packets_in_flight,16
lapwing16_133,bench_sample_overruns,0
lapwing16_133,cell_area_um2,1.28809e+06
lapwing16_133,core_area_um2,3.52948e+06
lapwing16_133,die_area_um2,6.76e+06
lapwing16_133,excepted_endpoints,1074
lapwing16_133,exceptions,19
lapwing16_133,hold_slack_ns,0.036955
lapwing16_133,max_delays_ns,7.5
lapwing16_133,packets_short_of_contexts,0
lapwing16_133,period_ns,7.5
lapwing16_133,power_mw,51.9918
lapwing16_133,setup_slack_ns,0.555545
lapwing16_133,synth_cells,56327
lapwing16_133,timed_endpoints,66553
lapwing16_133,wire_length_um,4.94975e+06
