name,figure,value
marshfield_dfe,bench_decimation_switch_entry0_timing_error,0.00063
marshfield_dfe,bench_decimation_switch_entry1_timing_error,0.00044
marshfield_dfe,bench_decimation_switch_entry3_timing_error,0.00198
marshfield_dfe,bench_throughput_n_gsps,1.4749
marshfield_dfe,bench_throughput_w_gsps,2.8209
marshfield_dfe,bench_workload_from_ns,2868
marshfield_dfe,bench_workload_to_ns,6868
marshfield_dfe,cell_area_um2,15415.9
marshfield_dfe,core_area_um2,39462.3
marshfield_dfe,die_area_um2,41232.6
marshfield_dfe,excepted_endpoints,1040
marshfield_dfe,exceptions,52
marshfield_dfe,hold_slack_ns,0.009456
marshfield_dfe,max_delays_ns,18.6275
marshfield_dfe,period_ns,0.709
marshfield_dfe,power_mw,200.24
marshfield_dfe,setup_slack_ns,0.006209
marshfield_dfe,synth_cells,90697
marshfield_dfe,timed_endpoints,137955
marshfield_dfe,wire_length_um,483827
