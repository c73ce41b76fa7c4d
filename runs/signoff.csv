name,figure,value
bow_slice,bench_latency_cycles,8
bow_slice,cell_area_um2,3100.6
bow_slice,core_area_um2,4446.78
bow_slice,die_area_um2,4766
bow_slice,excepted_endpoints,3152
bow_slice,exceptions,24
bow_slice,hold_slack_ns,0.008902
bow_slice,max_delays_ns,3.832
bow_slice,period_ns,0.888
bow_slice,power_mw,9.38898
bow_slice,setup_slack_ns,0.018006
bow_slice,synth_cells,17402
bow_slice,timed_endpoints,16454
bow_slice,wire_length_um,78773.2
bow_slice_eco1,bench_latency_cycles,8
bow_slice_eco1,cell_area_um2,3106.49
bow_slice_eco1,core_area_um2,4446.78
bow_slice_eco1,die_area_um2,4766
bow_slice_eco1,excepted_endpoints,3152
bow_slice_eco1,exceptions,24
bow_slice_eco1,hold_slack_ns,0.008843
bow_slice_eco1,max_delays_ns,3.832
bow_slice_eco1,period_ns,0.888
bow_slice_eco1,power_mw,9.39189
bow_slice_eco1,setup_slack_ns,0.001192
bow_slice_eco1,synth_cells,17405
bow_slice_eco1,timed_endpoints,16454
bow_slice_eco1,wire_length_um,79471
bow_slice_eco2,bench_latency_cycles,8
bow_slice_eco2,cell_area_um2,3149.05
bow_slice_eco2,core_area_um2,4446.78
bow_slice_eco2,die_area_um2,4766
bow_slice_eco2,excepted_endpoints,3152
bow_slice_eco2,exceptions,24
bow_slice_eco2,hold_slack_ns,0.008601
bow_slice_eco2,max_delays_ns,3.832
bow_slice_eco2,period_ns,0.888
bow_slice_eco2,power_mw,9.45211
bow_slice_eco2,setup_slack_ns,0.03536
bow_slice_eco2,synth_cells,17417
bow_slice_eco2,timed_endpoints,16526
bow_slice_eco2,wire_length_um,81131.6
bow_slice_eco3,bench_latency_cycles,8
bow_slice_eco3,cell_area_um2,3169.23
bow_slice_eco3,core_area_um2,4446.78
bow_slice_eco3,die_area_um2,4766
bow_slice_eco3,excepted_endpoints,3164
bow_slice_eco3,exceptions,24
bow_slice_eco3,hold_slack_ns,0.007734
bow_slice_eco3,max_delays_ns,3.832
bow_slice_eco3,period_ns,0.888
bow_slice_eco3,power_mw,9.47787
bow_slice_eco3,setup_slack_ns,0.029618
bow_slice_eco3,synth_cells,17609
bow_slice_eco3,timed_endpoints,16550
bow_slice_eco3,wire_length_um,82634
bow_slice_eco4,bench_latency_cycles,8
bow_slice_eco4,cell_area_um2,3176.4
bow_slice_eco4,core_area_um2,4446.78
bow_slice_eco4,die_area_um2,4766
bow_slice_eco4,excepted_endpoints,3170
bow_slice_eco4,exceptions,24
bow_slice_eco4,hold_slack_ns,0.008716
bow_slice_eco4,max_delays_ns,3.832
bow_slice_eco4,period_ns,0.888
bow_slice_eco4,power_mw,9.52157
bow_slice_eco4,setup_slack_ns,0.015983
bow_slice_eco4,synth_cells,17603
bow_slice_eco4,timed_endpoints,16570
bow_slice_eco4,wire_length_um,84225.6
bow_slice_spares,bench_latency_cycles,8
bow_slice_spares,cell_area_um2,3149.05
bow_slice_spares,core_area_um2,4446.78
bow_slice_spares,die_area_um2,4766
bow_slice_spares,excepted_endpoints,3152
bow_slice_spares,exceptions,24
bow_slice_spares,hold_slack_ns,0.008696
bow_slice_spares,max_delays_ns,3.832
bow_slice_spares,period_ns,0.888
bow_slice_spares,power_mw,9.45211
bow_slice_spares,setup_slack_ns,0.035364
bow_slice_spares,synth_cells,17405
bow_slice_spares,timed_endpoints,16526
bow_slice_spares,wire_length_um,81113.9
pisgah_bow,bench_throughput_gbps,575.51
pisgah_bow,cell_area_um2,2686.73
pisgah_bow,core_area_um2,44834.4
pisgah_bow,die_area_um2,45991.9
pisgah_bow,excepted_endpoints,5806
pisgah_bow,exceptions,17
pisgah_bow,hold_slack_ns,0.001389
pisgah_bow,max_delays_ns,3.777
pisgah_bow,period_ns,0.888
pisgah_bow,power_mw,155.748
pisgah_bow,setup_slack_ns,0.014816
pisgah_bow,synth_cells,13429
pisgah_bow,timed_endpoints,19018
pisgah_bow,wire_length_um,169090
pisgah_bow_compact,bench_throughput_gbps,575.51
pisgah_bow_compact,cell_area_um2,2697.36
pisgah_bow_compact,core_area_um2,37830.7
pisgah_bow_compact,die_area_um2,38934.6
pisgah_bow_compact,excepted_endpoints,5806
pisgah_bow_compact,exceptions,17
pisgah_bow_compact,hold_slack_ns,0.006435
pisgah_bow_compact,max_delays_ns,3.777
pisgah_bow_compact,period_ns,0.888
pisgah_bow_compact,power_mw,155.889
pisgah_bow_compact,setup_slack_ns,0.008807
pisgah_bow_compact,synth_cells,13429
pisgah_bow_compact,timed_endpoints,19018
pisgah_bow_compact,wire_length_um,151812
pisgah_bow_eco1,bench_throughput_gbps,575.51
pisgah_bow_eco1,cell_area_um2,2686.73
pisgah_bow_eco1,core_area_um2,44834.4
pisgah_bow_eco1,die_area_um2,45991.9
pisgah_bow_eco1,excepted_endpoints,5806
pisgah_bow_eco1,exceptions,17
pisgah_bow_eco1,hold_slack_ns,0.001389
pisgah_bow_eco1,max_delays_ns,3.777
pisgah_bow_eco1,period_ns,0.888
pisgah_bow_eco1,power_mw,155.748
pisgah_bow_eco1,setup_slack_ns,0.014816
pisgah_bow_eco1,synth_cells,13429
pisgah_bow_eco1,timed_endpoints,19018
pisgah_bow_eco1,wire_length_um,169090
pisgah_bow_eco2,bench_throughput_gbps,575.51
pisgah_bow_eco2,cell_area_um2,2806.64
pisgah_bow_eco2,core_area_um2,37830.7
pisgah_bow_eco2,die_area_um2,38934.6
pisgah_bow_eco2,excepted_endpoints,5806
pisgah_bow_eco2,exceptions,17
pisgah_bow_eco2,hold_slack_ns,0.005051
pisgah_bow_eco2,max_delays_ns,3.777
pisgah_bow_eco2,period_ns,0.888
pisgah_bow_eco2,power_mw,155.759
pisgah_bow_eco2,setup_slack_ns,0.019531
pisgah_bow_eco2,synth_cells,13429
pisgah_bow_eco2,timed_endpoints,19174
pisgah_bow_eco2,wire_length_um,154395
pisgah_bow_eco3,bench_throughput_gbps,575.51
pisgah_bow_eco3,cell_area_um2,2837.68
pisgah_bow_eco3,core_area_um2,37830.7
pisgah_bow_eco3,die_area_um2,38934.6
pisgah_bow_eco3,excepted_endpoints,5806
pisgah_bow_eco3,exceptions,17
pisgah_bow_eco3,hold_slack_ns,0.00695
pisgah_bow_eco3,max_delays_ns,3.777
pisgah_bow_eco3,period_ns,0.888
pisgah_bow_eco3,power_mw,156.598
pisgah_bow_eco3,setup_slack_ns,0.015942
pisgah_bow_eco3,synth_cells,13429
pisgah_bow_eco3,timed_endpoints,19174
pisgah_bow_eco3,wire_length_um,154740
pisgah_bow_eco4,bench_throughput_gbps,575.51
pisgah_bow_eco4,cell_area_um2,2812.93
pisgah_bow_eco4,core_area_um2,37830.7
pisgah_bow_eco4,die_area_um2,38934.6
pisgah_bow_eco4,excepted_endpoints,5806
pisgah_bow_eco4,exceptions,17
pisgah_bow_eco4,hold_slack_ns,0.00784
pisgah_bow_eco4,max_delays_ns,3.777
pisgah_bow_eco4,period_ns,0.888
pisgah_bow_eco4,power_mw,155.874
pisgah_bow_eco4,setup_slack_ns,0.016181
pisgah_bow_eco4,synth_cells,13429
pisgah_bow_eco4,timed_endpoints,19174
pisgah_bow_eco4,wire_length_um,154590
pisgah_bow_spares,bench_throughput_gbps,575.51
pisgah_bow_spares,cell_area_um2,2824.64
pisgah_bow_spares,core_area_um2,37830.7
pisgah_bow_spares,die_area_um2,38934.6
pisgah_bow_spares,excepted_endpoints,5806
pisgah_bow_spares,exceptions,17
pisgah_bow_spares,hold_slack_ns,0.006506
pisgah_bow_spares,max_delays_ns,3.777
pisgah_bow_spares,period_ns,0.888
pisgah_bow_spares,power_mw,156.102
pisgah_bow_spares,setup_slack_ns,0.012093
pisgah_bow_spares,synth_cells,13429
pisgah_bow_spares,timed_endpoints,19174
pisgah_bow_spares,wire_length_um,154450
