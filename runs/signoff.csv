name,figure,value
barbel_pae,bench_agg_amplitude_latency_cycles,1
barbel_pae,bench_code_loop_latency_cycles,14
barbel_pae,bench_samples_in_per_cycle,4
barbel_pae,bench_samples_out_per_cycle,4
barbel_pae,bench_samples_summed_per_cycle,3.7856
barbel_pae,bench_workload_from_ns,229298
barbel_pae,bench_workload_to_ns,599445
barbel_pae,cell_area_um2,2.15535e+06
barbel_pae,core_area_um2,5.91372e+06
barbel_pae,die_area_um2,6.0233e+06
barbel_pae,excepted_endpoints,0
barbel_pae,exceptions,4
barbel_pae,hold_slack_ns,0.046622
barbel_pae,period_ns,7.81
barbel_pae,power_mw,115.408
barbel_pae,setup_slack_ns,0.079347
barbel_pae,synth_cells,111465
barbel_pae,timed_endpoints,66038
barbel_pae,wire_length_um,8.09238e+06
barbel_pae_eco1,bench_agg_amplitude_latency_cycles,1
barbel_pae_eco1,bench_code_loop_latency_cycles,14
barbel_pae_eco1,bench_samples_in_per_cycle,4
barbel_pae_eco1,bench_samples_out_per_cycle,4
barbel_pae_eco1,bench_samples_summed_per_cycle,3.7856
barbel_pae_eco1,bench_workload_from_ns,228111
barbel_pae_eco1,bench_workload_to_ns,598070
barbel_pae_eco1,cell_area_um2,2.10679e+06
barbel_pae_eco1,core_area_um2,5.91372e+06
barbel_pae_eco1,die_area_um2,6.0233e+06
barbel_pae_eco1,excepted_endpoints,0
barbel_pae_eco1,exceptions,4
barbel_pae_eco1,hold_slack_ns,0.094109
barbel_pae_eco1,period_ns,7.81
barbel_pae_eco1,power_mw,146.906
barbel_pae_eco1,setup_slack_ns,0.082302
barbel_pae_eco1,synth_cells,111284
barbel_pae_eco1,timed_endpoints,64972
barbel_pae_eco1,wire_length_um,7.67562e+06
