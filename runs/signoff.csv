name,figure,value
scppm_dec,bench_codeword_cycles,32760
scppm_dec,bench_cycles,163143
scppm_dec,bench_iteration_cycles,2482
scppm_dec,bench_latency_cycles,24970
scppm_dec,bench_mbist_cycles,24683
scppm_dec,bench_workload_end_ns,1.20111e+06
scppm_dec,bench_workload_start_ns,213
scppm_dec,cell_area_um2,2.81443e+06
scppm_dec,core_area_um2,6.12733e+06
scppm_dec,die_area_um2,6.20303e+06
scppm_dec,excepted_endpoints,96907
scppm_dec,exceptions,11
scppm_dec,hold_slack_ns,0.072806
scppm_dec,max_delays_ns,67.692
scppm_dec,period_ns,7.692
scppm_dec,power_mw,103.461
scppm_dec,setup_slack_ns,0.206342
scppm_dec,synth_cells,132780
scppm_dec,timed_endpoints,251013
scppm_dec,wire_length_um,9.28993e+06
scppm_dec_eco,bench_codeword_cycles,32760
scppm_dec_eco,bench_cycles,163143
scppm_dec_eco,bench_iteration_cycles,2482
scppm_dec_eco,bench_latency_cycles,24970
scppm_dec_eco,bench_workload_end_ns,1.20111e+06
scppm_dec_eco,bench_workload_start_ns,213
scppm_dec_eco,cell_area_um2,2.79973e+06
scppm_dec_eco,core_area_um2,6.12733e+06
scppm_dec_eco,die_area_um2,6.20303e+06
scppm_dec_eco,excepted_endpoints,95686
scppm_dec_eco,exceptions,10
scppm_dec_eco,hold_slack_ns,0.088229
scppm_dec_eco,max_delays_ns,67.692
scppm_dec_eco,period_ns,7.692
scppm_dec_eco,power_mw,103.287
scppm_dec_eco,setup_slack_ns,0.067224
scppm_dec_eco,synth_cells,131681
scppm_dec_eco,timed_endpoints,221900
scppm_dec_eco,wire_length_um,8.8294e+06
