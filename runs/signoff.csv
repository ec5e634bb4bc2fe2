name,figure,value
ofdm_evm,bench_coefficient_pass_cycles,1050
ofdm_evm,bench_data_mbins_per_s,240.01
ofdm_evm,bench_idle_end_ns,113425
ofdm_evm,bench_idle_start_ns,80092.6
ofdm_evm,bench_workload_end_ns,78426
ofdm_evm,bench_workload_start_ns,5041.5
ofdm_evm,cell_area_um2,841724
ofdm_evm,core_area_um2,3.32702e+06
ofdm_evm,die_area_um2,3.40817e+06
ofdm_evm,excepted_endpoints,8
ofdm_evm,exceptions,9
ofdm_evm,hold_slack_ns,0.041479
ofdm_evm,max_delays_ns,8.333
ofdm_evm,period_ns,8.333
ofdm_evm,power_mw,64.4826
ofdm_evm,setup_slack_ns,0.116652
ofdm_evm,synth_cells,55094
ofdm_evm,timed_endpoints,22160
ofdm_evm,wire_length_um,2.63581e+06
