name,figure,value
mangaba_dfe,bench_cycles_per_symbol,9
mangaba_dfe,cell_area_um2,1.00123e+06
mangaba_dfe,core_area_um2,3.29692e+06
mangaba_dfe,die_area_um2,3.38166e+06
mangaba_dfe,excepted_endpoints,9178
mangaba_dfe,exceptions,18
mangaba_dfe,hold_slack_ns,0.072996
mangaba_dfe,max_delays_ns,50
mangaba_dfe,period_ns,10
mangaba_dfe,power_mw,27.2066
mangaba_dfe,setup_slack_ns,1.36016
mangaba_dfe,synth_cells,40910
mangaba_dfe,timed_endpoints,46072
mangaba_dfe,wire_length_um,4.8398e+06
mangaba_dfe_final,bench_cycles_per_symbol,9
mangaba_dfe_final,bench_tracking_mse_off,56.4131
mangaba_dfe_final,bench_tracking_mse_on,14.457
mangaba_dfe_final,bench_tracking_mse_ratio,0.2563
mangaba_dfe_final,cell_area_um2,1.04735e+06
mangaba_dfe_final,core_area_um2,3.29692e+06
mangaba_dfe_final,die_area_um2,3.38166e+06
mangaba_dfe_final,excepted_endpoints,9796
mangaba_dfe_final,exceptions,18
mangaba_dfe_final,hold_slack_ns,0.086373
mangaba_dfe_final,max_delays_ns,50
mangaba_dfe_final,period_ns,10
mangaba_dfe_final,power_mw,21.2781
mangaba_dfe_final,setup_slack_ns,1.09947
mangaba_dfe_final,synth_cells,44750
mangaba_dfe_final,timed_endpoints,47978
mangaba_dfe_final,wire_length_um,4.99607e+06
mangaba_dfe_final_eco,bench_cycles_per_symbol,9
mangaba_dfe_final_eco,bench_impulse_guard_ratio,0.2833
mangaba_dfe_final_eco,bench_tracking_mse_off,56.4131
mangaba_dfe_final_eco,bench_tracking_mse_on,14.457
mangaba_dfe_final_eco,bench_tracking_mse_ratio,0.2563
mangaba_dfe_final_eco,cell_area_um2,1.04735e+06
mangaba_dfe_final_eco,core_area_um2,3.29692e+06
mangaba_dfe_final_eco,die_area_um2,3.38166e+06
mangaba_dfe_final_eco,excepted_endpoints,9796
mangaba_dfe_final_eco,exceptions,18
mangaba_dfe_final_eco,hold_slack_ns,0.086373
mangaba_dfe_final_eco,max_delays_ns,50
mangaba_dfe_final_eco,period_ns,10
mangaba_dfe_final_eco,power_mw,21.2782
mangaba_dfe_final_eco,setup_slack_ns,1.09947
mangaba_dfe_final_eco,synth_cells,44847
mangaba_dfe_final_eco,timed_endpoints,47978
mangaba_dfe_final_eco,wire_length_um,4.99641e+06
