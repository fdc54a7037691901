name,figure,value
roscoff,bench_acq0_access_percent,13.6
roscoff,bench_acq1_access_percent,13.6
roscoff,bench_correlator_cycles_per_sample,2
roscoff,bench_correlators,30
roscoff,bench_decoder_cycles_per_bit,4
roscoff,bench_rxfb0_access_percent,0.4
roscoff,bench_rxfb1_access_percent,0.3
roscoff,bench_search_dwells,69
roscoff,bench_tb_access_percent,98.1
roscoff,bench_turnaround_cycles,10
roscoff,bench_txfb0_access_percent,13.5
roscoff,bench_txfb1_access_percent,11.5
roscoff,bench_virus_end_ns,449360
roscoff,bench_virus_start_ns,298440
roscoff,bench_workload_cycles,47218
roscoff,bench_workload_dwell_samples,64
roscoff,bench_workload_searches_done,1
roscoff,bench_workload_searches_started,2
roscoff,cell_area_um2,769453
roscoff,core_area_um2,3.11088e+06
roscoff,die_area_um2,6.38289e+06
roscoff,excepted_endpoints,1396
roscoff,exceptions,20
roscoff,hold_slack_ns,0.034796
roscoff,max_delays_ns,10
roscoff,multicycles,3
roscoff,period_ns,10
roscoff,power_mw,65.6484
roscoff,search_phases_before_last_dwell,2040
roscoff,search_phases_covered,2070
roscoff,setup_slack_ns,0.130791
roscoff,synth_cells,34772
roscoff,timed_endpoints,53843
roscoff,turnaround_cycles_spread,0
roscoff,wire_length_um,2.55847e+06
roscoff_eco1,bench_acq0_access_percent,13.6
roscoff_eco1,bench_acq1_access_percent,13.6
roscoff_eco1,bench_correlator_cycles_per_sample,2
roscoff_eco1,bench_correlators,30
roscoff_eco1,bench_decoder_cycles_per_bit,4
roscoff_eco1,bench_rxfb0_access_percent,0.4
roscoff_eco1,bench_rxfb1_access_percent,0.3
roscoff_eco1,bench_search_dwells,69
roscoff_eco1,bench_tb_access_percent,98.1
roscoff_eco1,bench_turnaround_cycles,10
roscoff_eco1,bench_txfb0_access_percent,13.5
roscoff_eco1,bench_txfb1_access_percent,11.5
roscoff_eco1,bench_virus_end_ns,449360
roscoff_eco1,bench_virus_start_ns,298440
roscoff_eco1,bench_workload_cycles,47218
roscoff_eco1,bench_workload_dwell_samples,64
roscoff_eco1,bench_workload_searches_done,1
roscoff_eco1,bench_workload_searches_started,2
roscoff_eco1,cell_area_um2,753600
roscoff_eco1,core_area_um2,3.11088e+06
roscoff_eco1,die_area_um2,6.38289e+06
roscoff_eco1,excepted_endpoints,1416
roscoff_eco1,exceptions,20
roscoff_eco1,hold_slack_ns,0.061771
roscoff_eco1,max_delays_ns,10
roscoff_eco1,multicycles,3
roscoff_eco1,period_ns,10
roscoff_eco1,power_mw,64.5349
roscoff_eco1,search_phases_before_last_dwell,2040
roscoff_eco1,search_phases_covered,2070
roscoff_eco1,setup_slack_ns,0.164661
roscoff_eco1,synth_cells,34992
roscoff_eco1,timed_endpoints,53812
roscoff_eco1,turnaround_cycles_spread,0
roscoff_eco1,wire_length_um,2.47756e+06
